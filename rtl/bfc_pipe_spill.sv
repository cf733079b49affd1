// Spill table of one lookup pipe, searched by every lookup in L1 and L2.
module bfc_pipe_spill
  import bfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   epoch,

  input  logic                   insert,
  input  logic                   delete,
  input  logic                   retire,
  input  logic [SPILL_IDX_W-1:0] index,
  input  logic [RULE_W-1:0]      rule,
  input  logic [KEY_W-1:0]       key,

  input  logic [KEY_W-1:0]       lookup_key,     // L0
  input  logic                   lookup_valid,   // L1
  output logic                   hit,            // L2
  output logic [RULE_W-1:0]      hit_rule        // L2
);

  logic [SPILL_N-1:0] entry_valid_q;
  logic [SPILL_N-1:0] entry_epoch;
  logic [SPILL_N-1:0] match;
  logic [SPILL_N-1:0] match_q;
  logic [RULE_W-1:0]  matched_rule [SPILL_N];
  logic [RULE_W-1:0]  rule_any;
  logic               hit_q;
  logic [RULE_W-1:0]  hit_rule_q;

  // ENTRIES
  for (genvar i = 0; i < SPILL_N; i++) begin : gen_entry
    logic              selected;
    logic              entry_clk;
    logic              epoch_q;
    logic [RULE_W-1:0] rule_q;
    logic [KEY_W-1:0]  key_q;

    assign selected = (index == SPILL_IDX_W'(i));

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (insert & selected),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      epoch_q <= epoch;
      rule_q <= rule;
      key_q <= key;
    end

    assign entry_epoch[i] = epoch_q;

    // L1 COMPARE
    assign match[i] = entry_valid_q[i] & (epoch_q == epoch) & (key_q == lookup_key);

    // The rule is read one cycle after the compare. It cannot change in between, because INSERT_SPILL only
    // goes to an entry that is already invalid, and an invalid entry never matches.
    assign matched_rule[i] = {RULE_W{match_q[i]}} & rule_q;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    for (int i = 0; i < SPILL_N; i++) begin
      if (!rst_n) begin
        entry_valid_q[i] <= 1'b0;
      end else if (insert && index == SPILL_IDX_W'(i)) begin
        entry_valid_q[i] <= 1'b1;
      end else if (delete && index == SPILL_IDX_W'(i)) begin
        entry_valid_q[i] <= 1'b0;
      end else if (retire && entry_epoch[i] != epoch) begin
        entry_valid_q[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    match_q <= match;
  end

  // L2 RULE SELECT
  always_comb begin
    rule_any = '0;
    for (int i = 0; i < SPILL_N; i++) begin
      rule_any = rule_any | matched_rule[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= lookup_valid & (|match_q);
    end
  end

  always_ff @(posedge clk) begin
    hit_rule_q <= rule_any;
  end

  assign hit = hit_q;
  assign hit_rule = hit_rule_q;

endmodule
