// Spill entry use map of the rebuild engine, with the rule held in each entry.
module bfc_rebuild_spill
  import bfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   clear,
  input  logic                   allocate,
  input  logic [RULE_W-1:0]      allocate_rule,
  input  logic                   release_valid,
  input  logic [SPILL_IDX_W-1:0] release_index,

  output logic                   free_valid,
  output logic [SPILL_IDX_W-1:0] free_index,

  input  logic [SPILL_IDX_W-1:0] read_index,
  output logic                   read_used,
  output logic [RULE_W-1:0]      read_rule,

  output logic [SPILL_IDX_W-1:0] used_count
);

  logic [SPILL_N-1:0]             used_q;
  logic [SPILL_N-1:0][RULE_W-1:0] rule_q;

  // LOWEST FREE ENTRY
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int entry = SPILL_N - 1; entry >= 0; entry--) begin
      if (!used_q[entry]) begin
        free_valid = 1'b1;
        free_index = SPILL_IDX_W'(entry);
      end
    end
  end

  // MAP
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      used_q <= '0;
      used_count <= '0;
    end else begin
      for (int entry = 0; entry < SPILL_N; entry++) begin
        if (allocate && free_index == SPILL_IDX_W'(entry)) begin
          used_q[entry] <= 1'b1;
        end
        if (release_valid && release_index == SPILL_IDX_W'(entry)) begin
          used_q[entry] <= 1'b0;
        end
      end
      used_count <= used_count + SPILL_IDX_W'(allocate) - SPILL_IDX_W'(release_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SPILL_N; entry++) begin
      if (allocate && free_index == SPILL_IDX_W'(entry)) begin
        rule_q[entry] <= allocate_rule;
      end
    end
  end

  always_comb begin
    read_used = 1'b0;
    read_rule = '0;
    for (int entry = 0; entry < SPILL_N; entry++) begin
      if (read_index == SPILL_IDX_W'(entry)) begin
        read_used = used_q[entry];
        read_rule = rule_q[entry];
      end
    end
  end

  // CHECKS
  // The checks wait for a reset held for eight cycles, because the state before it is arbitrary and the
  // reset chain itself starts with random values.
  logic [3:0] reset_cycles = 4'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 4'd1;
      end
    end else begin
      reset_cycles <= 4'd0;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(allocate && !free_valid));
      assert (!(allocate && release_valid));
    end
  end

endmodule
