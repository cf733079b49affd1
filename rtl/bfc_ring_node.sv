// Ring node with framing, the pass-through elastic buffer, local answers and response insertion.
module bfc_ring_node
  import bfc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,              // ring reset, synchronized
  input  logic        core_rst_n,         // core reset as seen in ring_clk
  input  logic        scan_en,

  // RING
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // COMMAND CROSSING
  output logic        cmd_align,
  output logic        cmd_launch,
  output logic        cmd_header_we,
  output logic        cmd_arg_we,
  output logic [3:0]  cmd_key_we,
  output logic [2:0]  cmd_op,
  output logic [7:0]  cmd_seq,
  output logic [9:0]  cmd_arg,
  output logic [31:0] cmd_word,
  input  logic        cmd_req,
  input  logic [7:0]  cmd_held_seq,

  // RESPONSE CROSSING
  input  logic        rsp_ack_seen,
  input  logic        rsp_full,
  input  logic [7:0]  rsp_status,
  input  logic [7:0]  rsp_seq,
  input  logic [47:0] rsp_data,
  output logic        rsp_sent
);

  localparam int BUFFER_DEPTH = 6;
  localparam int ANSWER_DEPTH = 4;
  localparam logic [7:0] MAX_SELECT = 8'd8;

  typedef enum logic [1:0] {
    FRAME_NONE,
    FRAME_TAKE,
    FRAME_PASS
  } frame_kind_t;

  // INPUT FLOPS
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        prev_valid_q;

  always_ff @(posedge ring_clk) begin
    in_valid_q <= ring_in_valid;
    in_data_q <= ring_in_data;
    prev_valid_q <= in_valid_q;
  end

  // FRAMING
  logic        synced_q;            // an idle word has been seen in or after reset
  frame_kind_t kind_q;
  logic        frame_start;
  logic        header_for_node;
  logic        word_take;
  logic        word_pass;
  logic        frame_end;

  assign frame_start = in_valid_q && !prev_valid_q && synced_q;
  assign header_for_node = in_data_q[31:24] == NODE_ID;
  assign word_take = in_valid_q && (frame_start ? header_for_node : kind_q == FRAME_TAKE);
  assign word_pass = in_valid_q && (frame_start ? !header_for_node : kind_q == FRAME_PASS);
  assign frame_end = !in_valid_q && prev_valid_q && kind_q == FRAME_TAKE;

  // In reset the node keeps sampling the ring, so that an idle word in the last reset cycle
  // lets the next header in, while a frame that runs across the end of reset is dropped.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      synced_q <= !in_valid_q;
      kind_q <= FRAME_NONE;
    end else begin
      if (!in_valid_q) begin
        synced_q <= 1'b1;
      end
      if (frame_start && header_for_node) begin
        kind_q <= FRAME_TAKE;
      end else if (frame_start) begin
        kind_q <= FRAME_PASS;
      end
    end
  end

  // FRAMES FOR THIS NODE
  logic       in_flight;
  logic       busy;
  logic [2:0] count_q;              // words so far, saturating at 7
  logic [7:0] frame_op_q;
  logic [7:0] frame_seq_q;
  logic [7:0] frame_length_q;
  logic       overrun_q;
  logic       accept_q;
  logic       select_bad_q;
  logic [2:0] key_offset;

  assign in_flight = cmd_req != rsp_ack_seen;
  assign busy = in_flight || !core_rst_n;

  always_ff @(posedge ring_clk) begin
    if (word_take && frame_start) begin
      count_q <= 3'd1;
      frame_op_q <= in_data_q[23:16];
      frame_seq_q <= in_data_q[15:8];
      frame_length_q <= in_data_q[7:0];
      overrun_q <= in_data_q[7:0] == 8'd0;
      accept_q <= !busy;
      select_bad_q <= 1'b0;
    end else if (word_take) begin
      if (count_q != 3'd7) begin
        count_q <= count_q + 3'd1;
      end
      if ({5'd0, count_q} >= frame_length_q) begin
        overrun_q <= 1'b1;
      end
      if (count_q == 3'd1) begin
        select_bad_q <= in_data_q > {24'd0, MAX_SELECT};
      end
    end
  end

  // HOLDING REGISTER WRITES
  assign key_offset = (frame_op_q == OP_SEED) ? 3'd1 : 3'd2;
  assign cmd_header_we = word_take && frame_start && !busy;
  assign cmd_arg_we = word_take && !frame_start && accept_q && count_q == 3'd1;

  for (genvar k = 0; k < 4; k++) begin : g_key_we
    assign cmd_key_we[k] = word_take && !frame_start && accept_q && count_q == key_offset + 3'(k);
  end

  assign cmd_op = in_data_q[18:16];
  assign cmd_seq = in_data_q[15:8];
  assign cmd_arg = in_data_q[9:0];
  assign cmd_word = in_data_q;

  // FRAME CHECK
  logic [7:0] expected_length;
  logic       complete;
  logic       malformed;
  logic       answer_push;
  logic       answer_error;

  always_comb begin
    case (frame_op_q)
      OP_SEED:    expected_length = 8'd5;
      OP_ADD:     expected_length = 8'd6;
      OP_INSERT:  expected_length = 8'd6;
      OP_DELETE:  expected_length = 8'd2;
      OP_REBUILD: expected_length = 8'd1;
      OP_READ:    expected_length = 8'd2;
      default:    expected_length = 8'd0;
    endcase
  end

  assign complete = frame_end && !overrun_q && {5'd0, count_q} == frame_length_q;
  assign malformed = expected_length == 8'd0 || frame_length_q != expected_length ||
                     (frame_op_q == OP_READ && select_bad_q);
  assign cmd_launch = complete && !malformed && accept_q && !busy;
  assign answer_push = complete && (malformed || !accept_q || busy);
  assign answer_error = malformed;
  assign cmd_align = !rst_n || !core_rst_n;

  // RESET ANSWER
  logic       reset_pending_q;
  logic [7:0] reset_seq_q;
  logic       reset_sent;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      reset_pending_q <= 1'b0;
    end else if (!core_rst_n && in_flight) begin
      reset_pending_q <= 1'b1;
    end else if (reset_sent) begin
      reset_pending_q <= 1'b0;
    end
    if (!core_rst_n && in_flight) begin
      reset_seq_q <= cmd_held_seq;
    end
  end

  // LOCAL ANSWER QUEUE
  logic [ANSWER_DEPTH-1:0] answer_is_error_q;
  logic [7:0]              answer_seq_q [ANSWER_DEPTH];
  logic [1:0]              answer_write_q;
  logic [1:0]              answer_read_q;
  logic [2:0]              answer_count_q;
  logic                    answer_pop;
  logic                    answer_write;

  // An answer that finds the queue full is dropped, and the host repeats the command after its time-out.
  assign answer_write = answer_push && answer_count_q != 3'(ANSWER_DEPTH);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      answer_write_q <= '0;
      answer_read_q <= '0;
      answer_count_q <= '0;
    end else begin
      if (answer_write) begin
        answer_write_q <= answer_write_q + 2'd1;
      end
      if (answer_pop) begin
        answer_read_q <= answer_read_q + 2'd1;
      end
      answer_count_q <= answer_count_q + 3'(answer_write) - 3'(answer_pop);
    end
    if (answer_write) begin
      answer_is_error_q[answer_write_q] <= answer_error;
      answer_seq_q[answer_write_q] <= frame_seq_q;
    end
  end

  // ELASTIC BUFFER
  logic [32:0] buffer_q [BUFFER_DEPTH];      // first word of frame, data
  logic [2:0]  buffer_write_q;
  logic [2:0]  buffer_read_q;
  logic [2:0]  buffer_count_q;
  logic        buffer_empty;
  logic        buffer_push;
  logic        buffer_pop;
  logic [32:0] buffer_head;
  logic [BUFFER_DEPTH-1:0] entry_clk;

  assign buffer_empty = buffer_count_q == 3'd0;
  assign buffer_head = buffer_q[buffer_read_q];

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer_entry
    bfc_clock_gate u_entry_gate (
      .clk       (ring_clk),
      .enable    (buffer_push && buffer_write_q == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [32:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= {frame_start, in_data_q};
    end

    assign buffer_q[i] = entry_q;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write_q <= (buffer_write_q == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_write_q + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read_q <= (buffer_read_q == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_read_q + 3'd1;
      end
      buffer_count_q <= buffer_count_q + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // RESPONSE WORDS
  logic [7:0]  rsp_length;
  logic        send_active_q;         // crossing response words after its header
  logic [1:0]  send_index_q;
  logic        start_crossing;
  logic        start_reset;
  logic        start_answer;
  logic [31:0] header_word;
  logic [31:0] data_word;
  logic [7:0]  answer_status;

  always_comb begin
    case (rsp_status)
      ST_DONE:      rsp_length = 8'd2;
      ST_DUPLICATE: rsp_length = 8'd2;
      ST_DATA:      rsp_length = 8'd3;
      default:      rsp_length = 8'd1;
    endcase
  end

  assign answer_status = answer_is_error_q[answer_read_q] ? ST_ERROR : ST_BUSY;

  always_comb begin
    if (rsp_full) begin
      header_word = {HOST_ID, rsp_status, rsp_seq, rsp_length};
    end else if (reset_pending_q) begin
      header_word = {HOST_ID, ST_RESET, reset_seq_q, 8'd1};
    end else begin
      header_word = {HOST_ID, answer_status, answer_seq_q[answer_read_q], 8'd1};
    end
  end

  assign data_word = (send_index_q == 2'd1) ? rsp_data[31:0] : {16'd0, rsp_data[47:32]};

  // OUTPUT SELECT
  // Crossing response words go first, then buffered words, bypassed words and a new response.
  // A first word always follows an idle word on the output.
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_valid_next;
  logic [31:0] out_data_next;
  logic        response_ready;
  logic        send_last;

  assign response_ready = rsp_full || reset_pending_q || answer_count_q != 3'd0;
  assign send_last = {6'd0, send_index_q} == rsp_length - 8'd1;

  always_comb begin
    out_valid_next = 1'b0;
    out_data_next = '0;
    buffer_push = 1'b0;
    buffer_pop = 1'b0;
    start_crossing = 1'b0;
    start_reset = 1'b0;
    start_answer = 1'b0;
    if (send_active_q) begin
      out_valid_next = 1'b1;
      out_data_next = data_word;
      buffer_push = word_pass;
    end else if (!buffer_empty) begin
      if (!(buffer_head[32] && out_valid_q)) begin
        out_valid_next = 1'b1;
        out_data_next = buffer_head[31:0];
        buffer_pop = 1'b1;
      end
      buffer_push = word_pass;
    end else if (word_pass) begin
      if (frame_start && out_valid_q) begin
        buffer_push = 1'b1;
      end else begin
        out_valid_next = 1'b1;
        out_data_next = in_data_q;
      end
    end else if (response_ready && !out_valid_q) begin
      out_valid_next = 1'b1;
      out_data_next = header_word;
      start_crossing = rsp_full;
      start_reset = !rsp_full && reset_pending_q;
      start_answer = !rsp_full && !reset_pending_q;
    end
  end

  assign answer_pop = start_answer;
  assign reset_sent = start_reset;
  assign rsp_sent = (start_crossing && rsp_length == 8'd1) || (send_active_q && send_last);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      send_active_q <= 1'b0;
      send_index_q <= 2'd1;
    end else if (start_crossing) begin
      send_active_q <= rsp_length != 8'd1;
      send_index_q <= 2'd1;
    end else if (send_active_q) begin
      send_active_q <= !send_last;
      send_index_q <= send_index_q + 2'd1;
    end
  end

  // OUTPUT FLOPS
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= out_valid_next;
      out_data_q <= out_data_next;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
