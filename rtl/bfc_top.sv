// Top level of the flow classifier with its four lookup pipes, the rebuild engine and the top logic.
module bfc_top
  import bfc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_clk,
  input  logic               rst_ring_n,
  input  logic               scan_en,
  input  logic [11:0]        scan_in,
  output logic [11:0]        scan_out,

  // KEYS
  input  logic               key0_valid,
  input  logic [KEY_W-1:0]   key0_data,
  input  logic [TAG_W-1:0]   key0_tag,
  output logic               key0_ready,
  input  logic               key1_valid,
  input  logic [KEY_W-1:0]   key1_data,
  input  logic [TAG_W-1:0]   key1_tag,
  output logic               key1_ready,
  input  logic               key2_valid,
  input  logic [KEY_W-1:0]   key2_data,
  input  logic [TAG_W-1:0]   key2_tag,
  output logic               key2_ready,
  input  logic               key3_valid,
  input  logic [KEY_W-1:0]   key3_data,
  input  logic [TAG_W-1:0]   key3_tag,
  output logic               key3_ready,

  // RESULTS
  output logic               res0_valid,
  output logic               res0_hit,
  output logic               res0_spill,
  output logic [RULE_W-1:0]  res0_rule,
  output logic [TAG_W-1:0]   res0_tag,
  output logic               res1_valid,
  output logic               res1_hit,
  output logic               res1_spill,
  output logic [RULE_W-1:0]  res1_rule,
  output logic [TAG_W-1:0]   res1_tag,
  output logic               res2_valid,
  output logic               res2_hit,
  output logic               res2_spill,
  output logic [RULE_W-1:0]  res2_rule,
  output logic [TAG_W-1:0]   res2_tag,
  output logic               res3_valid,
  output logic               res3_hit,
  output logic               res3_spill,
  output logic [RULE_W-1:0]  res3_rule,
  output logic [TAG_W-1:0]   res3_tag,

  // RING
  input  logic               ring_in_valid,
  input  logic [31:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic [31:0]        ring_out_data
);

  // RESETS
  logic       core_rst_n;             // core reset in clk
  logic       ring_rst_n;             // ring reset in ring_clk
  logic       core_rst_ring_n;        // core reset seen in ring_clk
  logic       ring_rst_core_n;        // ring reset seen in clk
  logic [3:0] pipe_rst_n_q;
  logic       rebuild_rst_n_q;

  bfc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  bfc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_ring_n),
    .rst_n_out (ring_rst_n)
  );

  bfc_sync #(.WIDTH(1)) u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_rst_ring_n)
  );

  bfc_sync #(.WIDTH(1)) u_ring_reset_to_core (
    .clk (clk),
    .d   (rst_ring_n),
    .q   (ring_rst_core_n)
  );

  // Each partition has its own reset register, placed next to it. Without keep, synthesis merges
  // the five into one flop that drives all of them across the die.
  for (genvar p = 0; p < 4; p++) begin : g_pipe_reset
    (* keep *) always_ff @(posedge clk) pipe_rst_n_q[p] <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) rebuild_rst_n_q <= core_rst_n;

  // KEY READY
  // A pipe's ready flop drops at the first edge of the pipe's reset, which still takes a key. The pipe's
  // reset register holds the port low from that edge on.
  logic [3:0] pipe_key_ready;

  assign key0_ready = pipe_key_ready[0] & pipe_rst_n_q[0];
  assign key1_ready = pipe_key_ready[1] & pipe_rst_n_q[1];
  assign key2_ready = pipe_key_ready[2] & pipe_rst_n_q[2];
  assign key3_ready = pipe_key_ready[3] & pipe_rst_n_q[3];

  // SCAN
  assign scan_out[10] = 1'b0;
  assign scan_out[11] = 1'b0;

  // UPDATE SPINE
  // Entry 0 is the spine head, and entry p + 1 is the tap that drives pipe p.
  logic              spine_valid [5];
  logic [3:0]        spine_op    [5];
  logic [RULE_W-1:0] spine_rule  [5];
  logic [4:0]        spine_index [5];
  logic [1:0]        spine_table [5];
  logic [7:0]        spine_addr  [5];
  logic [31:0]       spine_word  [5];
  logic [KEY_W-1:0]  spine_key   [5];
  logic              spine_flag  [5];

  for (genvar p = 0; p < 4; p++) begin : g_spine
    bfc_spine_tap u_tap (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (spine_valid[p]),
      .in_op     (spine_op[p]),
      .in_rule   (spine_rule[p]),
      .in_index  (spine_index[p]),
      .in_table  (spine_table[p]),
      .in_addr   (spine_addr[p]),
      .in_word   (spine_word[p]),
      .in_key    (spine_key[p]),
      .in_flag   (spine_flag[p]),
      .out_valid (spine_valid[p+1]),
      .out_op    (spine_op[p+1]),
      .out_rule  (spine_rule[p+1]),
      .out_index (spine_index[p+1]),
      .out_table (spine_table[p+1]),
      .out_addr  (spine_addr[p+1]),
      .out_word  (spine_word[p+1]),
      .out_key   (spine_key[p+1]),
      .out_flag  (spine_flag[p+1])
    );
  end

  // CREDITS
  logic [3:0] pipe_credit;
  logic [3:0] credit_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= pipe_credit;
    end
  end

  // LOOKUP PIPES
  bfc_pipe u_pipe0 (
    .clk        (clk),
    .rst_n      (pipe_rst_n_q[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .key_valid  (key0_valid),
    .key_data   (key0_data),
    .key_tag    (key0_tag),
    .key_ready  (pipe_key_ready[0]),
    .res_valid  (res0_valid),
    .res_hit    (res0_hit),
    .res_spill  (res0_spill),
    .res_rule   (res0_rule),
    .res_tag    (res0_tag),
    .upd_valid  (spine_valid[1]),
    .upd_op     (spine_op[1]),
    .upd_rule   (spine_rule[1]),
    .upd_index  (spine_index[1]),
    .upd_table  (spine_table[1]),
    .upd_addr   (spine_addr[1]),
    .upd_word   (spine_word[1]),
    .upd_key    (spine_key[1]),
    .upd_flag   (spine_flag[1]),
    .upd_credit (pipe_credit[0])
  );

  bfc_pipe u_pipe1 (
    .clk        (clk),
    .rst_n      (pipe_rst_n_q[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .key_valid  (key1_valid),
    .key_data   (key1_data),
    .key_tag    (key1_tag),
    .key_ready  (pipe_key_ready[1]),
    .res_valid  (res1_valid),
    .res_hit    (res1_hit),
    .res_spill  (res1_spill),
    .res_rule   (res1_rule),
    .res_tag    (res1_tag),
    .upd_valid  (spine_valid[2]),
    .upd_op     (spine_op[2]),
    .upd_rule   (spine_rule[2]),
    .upd_index  (spine_index[2]),
    .upd_table  (spine_table[2]),
    .upd_addr   (spine_addr[2]),
    .upd_word   (spine_word[2]),
    .upd_key    (spine_key[2]),
    .upd_flag   (spine_flag[2]),
    .upd_credit (pipe_credit[1])
  );

  bfc_pipe u_pipe2 (
    .clk        (clk),
    .rst_n      (pipe_rst_n_q[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .key_valid  (key2_valid),
    .key_data   (key2_data),
    .key_tag    (key2_tag),
    .key_ready  (pipe_key_ready[2]),
    .res_valid  (res2_valid),
    .res_hit    (res2_hit),
    .res_spill  (res2_spill),
    .res_rule   (res2_rule),
    .res_tag    (res2_tag),
    .upd_valid  (spine_valid[3]),
    .upd_op     (spine_op[3]),
    .upd_rule   (spine_rule[3]),
    .upd_index  (spine_index[3]),
    .upd_table  (spine_table[3]),
    .upd_addr   (spine_addr[3]),
    .upd_word   (spine_word[3]),
    .upd_key    (spine_key[3]),
    .upd_flag   (spine_flag[3]),
    .upd_credit (pipe_credit[2])
  );

  bfc_pipe u_pipe3 (
    .clk        (clk),
    .rst_n      (pipe_rst_n_q[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .key_valid  (key3_valid),
    .key_data   (key3_data),
    .key_tag    (key3_tag),
    .key_ready  (pipe_key_ready[3]),
    .res_valid  (res3_valid),
    .res_hit    (res3_hit),
    .res_spill  (res3_spill),
    .res_rule   (res3_rule),
    .res_tag    (res3_tag),
    .upd_valid  (spine_valid[4]),
    .upd_op     (spine_op[4]),
    .upd_rule   (spine_rule[4]),
    .upd_index  (spine_index[4]),
    .upd_table  (spine_table[4]),
    .upd_addr   (spine_addr[4]),
    .upd_word   (spine_word[4]),
    .upd_key    (spine_key[4]),
    .upd_flag   (spine_flag[4]),
    .upd_credit (pipe_credit[3])
  );

  // REBUILD ENGINE
  logic              engine_cmd_valid;
  logic [2:0]        command_op;
  logic [7:0]        command_seq;
  logic [9:0]        command_arg;
  logic [KEY_W-1:0]  command_key;
  logic              engine_rsp_valid;
  logic [7:0]        engine_rsp_status;
  logic [31:0]       engine_rsp_data;
  logic              engine_upd_valid;
  logic [3:0]        engine_upd_op;
  logic [RULE_W-1:0] engine_upd_rule;
  logic [4:0]        engine_upd_index;
  logic [1:0]        engine_upd_table;
  logic [7:0]        engine_upd_addr;
  logic [31:0]       engine_upd_word;
  logic [KEY_W-1:0]  engine_upd_key;
  logic              engine_upd_flag;
  logic              epoch;
  logic              flip_req;
  logic              flip_done;
  logic [4:0]        engine_spill_used;
  logic              engine_busy;

  bfc_rebuild u_rebuild (
    .clk             (clk),
    .rst_n           (rebuild_rst_n_q),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .cmd_valid       (engine_cmd_valid),
    .cmd_op          (command_op),
    .cmd_rule        (command_arg),
    .cmd_key         (command_key),
    .rsp_valid       (engine_rsp_valid),
    .rsp_status      (engine_rsp_status),
    .rsp_data        (engine_rsp_data),
    .upd_valid       (engine_upd_valid),
    .upd_op          (engine_upd_op),
    .upd_rule        (engine_upd_rule),
    .upd_index       (engine_upd_index),
    .upd_table       (engine_upd_table),
    .upd_addr        (engine_upd_addr),
    .upd_word        (engine_upd_word),
    .upd_key         (engine_upd_key),
    .upd_flag        (engine_upd_flag),
    .upd_credit      (credit_q),
    .epoch           (epoch),
    .flip_req        (flip_req),
    .flip_done       (flip_done),
    .stat_spill_used (engine_spill_used),
    .stat_busy       (engine_busy)
  );

  // EPOCH CONTROLLER
  bfc_epoch_ctrl u_epoch_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .flip_req     (flip_req),
    .flip_done    (flip_done),
    .epoch        (epoch),
    .engine_valid (engine_upd_valid),
    .engine_op    (engine_upd_op),
    .engine_rule  (engine_upd_rule),
    .engine_index (engine_upd_index),
    .engine_table (engine_upd_table),
    .engine_addr  (engine_upd_addr),
    .engine_word  (engine_upd_word),
    .engine_key   (engine_upd_key),
    .engine_flag  (engine_upd_flag),
    .head_valid   (spine_valid[0]),
    .head_op      (spine_op[0]),
    .head_rule    (spine_rule[0]),
    .head_index   (spine_index[0]),
    .head_table   (spine_table[0]),
    .head_addr    (spine_addr[0]),
    .head_word    (spine_word[0]),
    .head_key     (spine_key[0]),
    .head_flag    (spine_flag[0])
  );

  // COUNTERS
  // Entry 0 faces the core dispatch. A request runs out to pipe 3 and comes back.
  logic        result_valid [4];
  logic        result_hit   [4];
  logic        counter_rst_n  [5];
  logic        request_valid  [5];
  logic [2:0]  request_select [5];
  logic        return_valid   [5];
  logic [2:0]  return_select  [5];
  logic [47:0] return_data    [5];

  assign result_valid[0] = res0_valid;
  assign result_valid[1] = res1_valid;
  assign result_valid[2] = res2_valid;
  assign result_valid[3] = res3_valid;
  assign result_hit[0] = res0_hit;
  assign result_hit[1] = res1_hit;
  assign result_hit[2] = res2_hit;
  assign result_hit[3] = res3_hit;

  assign counter_rst_n[0] = core_rst_n;
  assign return_valid[4] = request_valid[4];
  assign return_select[4] = request_select[4];
  assign return_data[4] = '0;

  for (genvar p = 0; p < 4; p++) begin : g_counters
    bfc_counters #(.PIPE(2'(p))) u_counters (
      .clk                (clk),
      .rst_n              (counter_rst_n[p]),
      .rst_out_n          (counter_rst_n[p+1]),
      .scan_en            (scan_en),
      .res_valid          (result_valid[p]),
      .res_hit            (result_hit[p]),
      .request_in_valid   (request_valid[p]),
      .request_in_select  (request_select[p]),
      .request_out_valid  (request_valid[p+1]),
      .request_out_select (request_select[p+1]),
      .return_in_valid    (return_valid[p+1]),
      .return_in_select   (return_select[p+1]),
      .return_in_data     (return_data[p+1]),
      .return_out_valid   (return_valid[p]),
      .return_out_select  (return_select[p]),
      .return_out_data    (return_data[p])
    );
  end

  // COMMAND AND RESPONSE CROSSINGS
  logic        core_track;
  logic        command_valid;
  logic        answer_load;
  logic [7:0]  answer_status;
  logic [7:0]  answer_seq;
  logic [47:0] answer_data;

  logic        ring_align;
  logic        ring_launch;
  logic        ring_header_we;
  logic        ring_arg_we;
  logic [3:0]  ring_key_we;
  logic [2:0]  ring_op;
  logic [7:0]  ring_seq;
  logic [9:0]  ring_arg;
  logic [31:0] ring_word;
  logic        ring_req;
  logic [7:0]  ring_held_seq;
  logic        ring_ack_sync;
  logic        ring_ack_seen;
  logic        ring_rsp_full;
  logic        ring_rsp_sent;
  logic [7:0]  ring_rsp_status;
  logic [7:0]  ring_rsp_seq;
  logic [47:0] ring_rsp_data;

  assign core_track = !core_rst_n || !ring_rst_core_n;

  bfc_cmd_crossing u_cmd_crossing (
    .scan_en          (scan_en),
    .ring_clk         (ring_clk),
    .ring_align       (ring_align),
    .ring_align_value (ring_ack_sync),
    .ring_launch      (ring_launch),
    .ring_header_we   (ring_header_we),
    .ring_arg_we      (ring_arg_we),
    .ring_key_we      (ring_key_we),
    .ring_op          (ring_op),
    .ring_seq         (ring_seq),
    .ring_arg         (ring_arg),
    .ring_word        (ring_word),
    .ring_req         (ring_req),
    .ring_held_seq    (ring_held_seq),
    .clk              (clk),
    .core_track       (core_track),
    .core_valid       (command_valid),
    .core_op          (command_op),
    .core_seq         (command_seq),
    .core_arg         (command_arg),
    .core_key         (command_key)
  );

  bfc_rsp_crossing u_rsp_crossing (
    .scan_en       (scan_en),
    .clk           (clk),
    .core_track    (core_track),
    .core_load     (answer_load),
    .core_status   (answer_status),
    .core_seq      (answer_seq),
    .core_data     (answer_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_align    (ring_align),
    .ring_sent     (ring_rsp_sent),
    .ring_ack_sync (ring_ack_sync),
    .ring_ack_seen (ring_ack_seen),
    .ring_full     (ring_rsp_full),
    .ring_status   (ring_rsp_status),
    .ring_seq      (ring_rsp_seq),
    .ring_data     (ring_rsp_data)
  );

  // CORE DISPATCH
  bfc_core_dispatch u_core_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_rst_n        (ring_rst_core_n),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_seq       (command_seq),
    .command_select    (command_arg[3:0]),
    .answer_load       (answer_load),
    .answer_status     (answer_status),
    .answer_seq        (answer_seq),
    .answer_data       (answer_data),
    .engine_cmd_valid  (engine_cmd_valid),
    .engine_rsp_valid  (engine_rsp_valid),
    .engine_rsp_status (engine_rsp_status),
    .engine_rsp_data   (engine_rsp_data),
    .engine_busy       (engine_busy),
    .engine_spill_used (engine_spill_used),
    .epoch             (epoch),
    .read_valid        (request_valid[0]),
    .read_select       (request_select[0]),
    .read_return_valid (return_valid[0]),
    .read_return_data  (return_data[0])
  );

  // RING NODE
  bfc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_n),
    .core_rst_n     (core_rst_ring_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_align      (ring_align),
    .cmd_launch     (ring_launch),
    .cmd_header_we  (ring_header_we),
    .cmd_arg_we     (ring_arg_we),
    .cmd_key_we     (ring_key_we),
    .cmd_op         (ring_op),
    .cmd_seq        (ring_seq),
    .cmd_arg        (ring_arg),
    .cmd_word       (ring_word),
    .cmd_req        (ring_req),
    .cmd_held_seq   (ring_held_seq),
    .rsp_ack_seen   (ring_ack_seen),
    .rsp_full       (ring_rsp_full),
    .rsp_status     (ring_rsp_status),
    .rsp_seq        (ring_rsp_seq),
    .rsp_data       (ring_rsp_data),
    .rsp_sent       (ring_rsp_sent)
  );

endmodule
