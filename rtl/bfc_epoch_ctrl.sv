// Epoch controller that sends FLIP and RETIRE down the update spine and flips the active epoch.
module bfc_epoch_ctrl
  import bfc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // ENGINE HANDSHAKE
  input  logic              flip_req,
  output logic              flip_done,
  output logic              epoch,

  // ENGINE TOKEN STREAM
  input  logic              engine_valid,
  input  logic [3:0]        engine_op,
  input  logic [RULE_W-1:0] engine_rule,
  input  logic [4:0]        engine_index,
  input  logic [1:0]        engine_table,
  input  logic [7:0]        engine_addr,
  input  logic [31:0]       engine_word,
  input  logic [KEY_W-1:0]  engine_key,
  input  logic              engine_flag,

  // SPINE HEAD
  output logic              head_valid,
  output logic [3:0]        head_op,
  output logic [RULE_W-1:0] head_rule,
  output logic [4:0]        head_index,
  output logic [1:0]        head_table,
  output logic [7:0]        head_addr,
  output logic [31:0]       head_word,
  output logic [KEY_W-1:0]  head_key,
  output logic              head_flag
);

  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  typedef enum logic [1:0] {
    FLIP_IDLE,
    FLIP_DRAIN,
    RETIRE_DRAIN,
    FLIP_RELEASE
  } flip_state_t;

  flip_state_t state_q;
  logic        flip_req_q;
  logic [4:0]  wait_q;
  logic        inject_q;
  logic [3:0]  inject_op_q;
  logic        epoch_q;
  logic        done_q;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FLIP_IDLE;
      flip_req_q <= 1'b0;
      inject_q <= 1'b0;
      epoch_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      flip_req_q <= flip_req;
      inject_q <= 1'b0;
      done_q <= 1'b0;
      case (state_q)
        FLIP_IDLE: begin
          if (flip_req_q) begin
            inject_q <= 1'b1;
            inject_op_q <= UPD_FLIP;
            wait_q <= DRAIN_CYCLES - 5'd1;
            state_q <= FLIP_DRAIN;
          end
        end
        FLIP_DRAIN: begin
          if (wait_q != 5'd0) begin
            wait_q <= wait_q - 5'd1;
          end else begin
            inject_q <= 1'b1;
            inject_op_q <= UPD_RETIRE;
            wait_q <= DRAIN_CYCLES - 5'd1;
            state_q <= RETIRE_DRAIN;
          end
        end
        RETIRE_DRAIN: begin
          if (wait_q != 5'd0) begin
            wait_q <= wait_q - 5'd1;
          end else begin
            epoch_q <= ~epoch_q;
            done_q <= 1'b1;
            state_q <= FLIP_RELEASE;
          end
        end
        default: begin
          if (!flip_req_q) begin
            state_q <= FLIP_IDLE;
          end
        end
      endcase
    end
  end

  assign epoch = epoch_q;
  assign flip_done = done_q;

  // HEAD MERGE
  always_comb begin
    if (inject_q) begin
      head_valid = 1'b1;
      head_op = inject_op_q;
      head_rule = '0;
      head_index = '0;
      head_table = '0;
      head_addr = '0;
      head_word = '0;
      head_key = '0;
      head_flag = 1'b0;
    end else begin
      head_valid = engine_valid;
      head_op = engine_op;
      head_rule = engine_rule;
      head_index = engine_index;
      head_table = engine_table;
      head_addr = engine_addr;
      head_word = engine_word;
      head_key = engine_key;
      head_flag = engine_flag;
    end
  end

endmodule
