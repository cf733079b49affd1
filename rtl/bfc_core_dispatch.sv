// Core side of the ring commands, which answers READ itself and passes the rest to the engine.
module bfc_core_dispatch
  import bfc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,               // core reset, synchronized
  input  logic              ring_rst_n,          // ring reset as seen in clk

  // COMMAND FROM THE CROSSING
  input  logic              command_valid,
  input  logic [2:0]        command_op,
  input  logic [7:0]        command_seq,
  input  logic [3:0]        command_select,

  // ANSWER TO THE CROSSING
  output logic              answer_load,
  output logic [7:0]        answer_status,
  output logic [7:0]        answer_seq,
  output logic [47:0]       answer_data,

  // REBUILD ENGINE
  output logic              engine_cmd_valid,
  input  logic              engine_rsp_valid,
  input  logic [7:0]        engine_rsp_status,
  input  logic [31:0]       engine_rsp_data,
  input  logic              engine_busy,
  input  logic [4:0]        engine_spill_used,
  input  logic              epoch,

  // COUNTER READ CHAIN
  output logic              read_valid,
  output logic [2:0]        read_select,
  input  logic              read_return_valid,
  input  logic [47:0]       read_return_data
);

  // The walk is taken as running for eight cycles after reset whatever the engine's busy flag
  // says, because that flag lags the reset by the partition reset flop and the engine's own flops.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;
  localparam logic [2:0] COMMAND_READ = 3'(OP_READ);
  localparam logic [3:0] SELECT_STATUS = 4'd8;

  // ENGINE OUTPUT TAPS
  logic        rsp_valid_q;
  logic [7:0]  rsp_status_q;
  logic [31:0] rsp_data_q;
  logic        busy_q;
  logic [4:0]  spill_used_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= engine_rsp_valid;
    end
    busy_q <= engine_busy;
    spill_used_q <= engine_spill_used;
    rsp_status_q <= engine_rsp_status;
    rsp_data_q <= engine_rsp_data;
  end

  // RESET WALK
  logic [3:0] settle_q;
  logic       walk_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
      walk_q <= 1'b1;
    end else if (settle_q != SETTLE_CYCLES) begin
      settle_q <= settle_q + 4'd1;
    end else if (!busy_q) begin
      walk_q <= 1'b0;
    end
  end

  // DECODE
  logic        engine_pending_q;
  logic        wanted_engine_q;        // the engine command still owes the host an answer
  logic        wanted_read_q;          // the counter read still owes the host an answer
  logic        engine_done;
  logic        read_done;
  logic        is_read;
  logic        is_status;
  logic        answer_busy;
  logic        answer_status_word;
  logic        start_read;
  logic        start_engine;
  logic [47:0] status_word;

  assign is_read = command_op == COMMAND_READ;
  assign is_status = command_select == SELECT_STATUS;
  assign answer_busy = command_valid && (walk_q || (!is_read && engine_pending_q));
  assign answer_status_word = command_valid && !walk_q && is_read && is_status;
  assign start_read = command_valid && !walk_q && is_read && !is_status;
  assign start_engine = command_valid && !walk_q && !is_read && !engine_pending_q;
  assign status_word = {16'd0, 23'd0, busy_q, epoch, 2'd0, spill_used_q};

  // OUTSTANDING WORK
  assign engine_done = rsp_valid_q && engine_pending_q;
  assign read_done = read_return_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_pending_q <= 1'b0;
      wanted_engine_q <= 1'b0;
      wanted_read_q <= 1'b0;
      engine_cmd_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      engine_cmd_valid <= start_engine;
      read_valid <= start_read;
      if (start_engine) begin
        engine_pending_q <= 1'b1;
      end else if (engine_done) begin
        engine_pending_q <= 1'b0;
      end
      if (!ring_rst_n) begin
        wanted_engine_q <= 1'b0;
      end else if (start_engine) begin
        wanted_engine_q <= 1'b1;
      end else if (engine_done) begin
        wanted_engine_q <= 1'b0;
      end
      if (!ring_rst_n) begin
        wanted_read_q <= 1'b0;
      end else if (start_read) begin
        wanted_read_q <= 1'b1;
      end else if (read_done) begin
        wanted_read_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_select <= command_select[2:0];
    end
  end

  // ANSWER
  always_comb begin
    answer_load = 1'b0;
    answer_status = ST_BUSY;
    answer_data = '0;
    if (answer_busy) begin
      answer_load = ring_rst_n;
    end else if (answer_status_word) begin
      answer_load = ring_rst_n;
      answer_status = ST_DATA;
      answer_data = status_word;
    end else if (engine_done && wanted_engine_q) begin
      answer_load = ring_rst_n;
      answer_status = rsp_status_q;
      answer_data = {16'd0, rsp_data_q};
    end else if (read_done && wanted_read_q) begin
      answer_load = ring_rst_n;
      answer_status = ST_DATA;
      answer_data = read_return_data;
    end
  end

  assign answer_seq = command_seq;

endmodule
