// One register stage of the update spine, placed at a pipe's tap.
module bfc_spine_tap
  import bfc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [3:0]        in_op,
  input  logic [RULE_W-1:0] in_rule,
  input  logic [4:0]        in_index,
  input  logic [1:0]        in_table,
  input  logic [7:0]        in_addr,
  input  logic [31:0]       in_word,
  input  logic [KEY_W-1:0]  in_key,
  input  logic              in_flag,

  output logic              out_valid,
  output logic [3:0]        out_op,
  output logic [RULE_W-1:0] out_rule,
  output logic [4:0]        out_index,
  output logic [1:0]        out_table,
  output logic [7:0]        out_addr,
  output logic [31:0]       out_word,
  output logic [KEY_W-1:0]  out_key,
  output logic              out_flag
);

  logic token_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // TOKEN FIELDS
  // The fields load only with a token, and the gate also opens in reset so that the opcode
  // leaves reset as NONE.
  bfc_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (in_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (!rst_n) begin
      out_op <= UPD_NONE;
    end else begin
      out_op <= in_op;
    end
    out_rule <= in_rule;
    out_index <= in_index;
    out_table <= in_table;
    out_addr <= in_addr;
    out_word <= in_word;
    out_key <= in_key;
    out_flag <= in_flag;
  end

endmodule
