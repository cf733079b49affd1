// Peel state of one table, updated by read-modify-write with forwarding from the pending write.
module bfc_rebuild_peel_state
  import bfc_pkg::*;
  import bfc_rebuild_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     zero_valid,
  input  logic [7:0]               zero_addr,

  input  logic                     pipe_valid,
  input  peel_op_t                 pipe_op,
  input  logic [SLOT_W-1:0]        pipe_slot,
  input  logic [RULE_W-1:0]        pipe_rule,
  input  logic                     pipe_own,

  input  logic                     walk_valid,
  input  peel_op_t                 walk_op,
  input  logic [7:0]               walk_addr,

  input  logic [SHADOW_W-1:0]      assign_base,      // {check, rule} of the entry in M
  input  logic [SHADOW_W-1:0]      other_shadow_a,
  input  logic [SHADOW_W-1:0]      other_shadow_b,
  input  logic                     take_valid,       // some table saw the own slot at degree one

  output logic                     sram_ce,
  output logic                     sram_we,
  output logic [7:0]               sram_addr,
  output logic [PEEL_W-1:0]        sram_wdata,
  input  logic [PEEL_W-1:0]        sram_rdata,

  output logic [PEEL_W-1:0]        merged_word,
  output logic [DEGREE_W-1:0]      slot_degree,
  output logic [SHADOW_W-1:0]      slot_shadow,
  output logic                     own_single,

  output logic [1:0]               found_valid,
  output logic [1:0][RULE_W-1:0]   found_rule,
  output logic                     fault,
  output logic                     pending_valid,
  output logic [7:0]               pending_addr,
  output logic [PEEL_W-1:0]        pending_word
);

  // REQUEST
  logic                request_valid;
  peel_op_t            request_op;
  logic [7:0]          request_addr;

  assign request_valid = pipe_valid | walk_valid;

  always_comb begin
    request_op = walk_op;
    if (pipe_valid) begin
      request_op = pipe_op;
    end
  end

  assign request_addr = pipe_valid ? pipe_slot[SLOT_W-1:1] : walk_addr;

  // M STAGE REGISTERS
  logic                m_active;
  peel_op_t            m_op;
  logic [7:0]          m_addr;
  logic                m_half;
  logic [RULE_W-1:0]   m_rule;
  logic                m_own;
  logic                m_modify;

  logic                write_due;
  logic                read_now;
  logic                flush_now;

  // A take that finds its rule already peeled still writes the word back unchanged, so the port schedule
  // never depends on read data.
  assign m_modify = m_active & (m_op == PEEL_CLEAR || m_op == PEEL_ADD || m_op == PEEL_REMOVE || m_op == PEEL_TAKE || m_op == PEEL_ASSIGN);

  // The previous update is written in the same edge that captures the next one, so a modifying read
  // always leaves the following cycle to the port.
  assign write_due = m_modify & pending_valid;
  assign read_now = ~zero_valid & ~write_due & request_valid;
  assign flush_now = ~zero_valid & ~m_modify & ~request_valid & pending_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_active <= 1'b0;
    end else begin
      m_active <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      m_op <= request_op;
      m_addr <= request_addr;
      m_half <= pipe_slot[0];
      m_rule <= pipe_rule;
      m_own <= pipe_own;
    end
  end

  // SRAM PORT
  always_comb begin
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_addr = request_addr;
    sram_wdata = pending_word;
    if (zero_valid) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = zero_addr;
      sram_wdata = '0;
    end else if (write_due || flush_now) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = pending_addr;
    end else if (request_valid) begin
      sram_ce = 1'b1;
    end
  end

  // FORWARDING
  // The address compare is made in the read cycle against the write that will be pending in M, so read data
  // only passes one multiplexer before the update logic.
  logic                next_pending_valid;
  logic [7:0]          next_pending_addr;
  logic                forward_q;

  assign next_pending_valid = m_modify | (pending_valid & ~flush_now);
  assign next_pending_addr = m_modify ? m_addr : pending_addr;

  always_ff @(posedge clk) begin
    forward_q <= next_pending_valid & (next_pending_addr == request_addr);
  end

  assign merged_word = forward_q ? pending_word : sram_rdata;

  // SLOT UPDATE
  slot_t               low_slot;
  slot_t               high_slot;
  slot_t               slot;
  slot_t               added_slot;
  slot_t               removed_slot;
  slot_t               next_slot;
  logic [PEEL_W-1:0]   next_word;
  logic                adding;
  logic                removing;
  logic                taking;
  logic                overflow;
  logic                underflow;

  assign low_slot = merged_word[31:0];
  assign high_slot = merged_word[63:32];
  assign slot = m_half ? high_slot : low_slot;
  assign slot_degree = slot.degree;
  assign slot_shadow = slot.shadow;

  assign adding = m_op == PEEL_ADD || m_op == PEEL_ASSIGN;
  assign taking = m_op == PEEL_TAKE;
  assign removing = m_op == PEEL_REMOVE || (taking && take_valid);
  assign own_single = m_active & taking & m_own & (m_half ? (high_slot.degree == DEGREE_W'(1)) : (low_slot.degree == DEGREE_W'(1)));
  assign overflow = adding & (slot.degree == DEGREE_MAX);
  assign underflow = removing & (slot.degree == '0);

  // Degrees saturate, and the fault flag fails the rebuild instead
  always_comb begin
    added_slot = slot;
    added_slot.degree = (slot.degree == DEGREE_MAX) ? DEGREE_MAX : slot.degree + 1'b1;
    added_slot.edges = slot.edges ^ m_rule;
    if (m_op == PEEL_ASSIGN && m_own) begin
      added_slot.shadow = assign_base ^ other_shadow_a ^ other_shadow_b;
    end
    removed_slot = slot;
    removed_slot.degree = (slot.degree == '0) ? '0 : slot.degree - 1'b1;
    removed_slot.edges = slot.edges ^ m_rule;
  end

  // The take decision comes from all three tables, so it only drives the last select.
  always_comb begin
    next_slot = slot;
    if (adding) begin
      next_slot = added_slot;
    end
    if (m_op == PEEL_REMOVE || (taking && take_valid)) begin
      next_slot = removed_slot;
    end
  end

  always_comb begin
    if (m_op == PEEL_CLEAR) begin
      next_word = {DEGREE_W'(0), RULE_W'(0), high_slot.shadow, DEGREE_W'(0), RULE_W'(0), low_slot.shadow};
    end else if (m_half) begin
      next_word = {next_slot, low_slot};
    end else begin
      next_word = {high_slot, next_slot};
    end
  end

  // PENDING WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= next_pending_valid;
    end
  end

  logic                pending_clk;

  bfc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (m_modify),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (m_modify) begin
      pending_addr <= m_addr;
      pending_word <= next_word;
    end
  end

  // DEGREE-ONE SLOTS
  logic [1:0]          scan_hit;
  logic [1:0]          remove_hit;

  assign scan_hit[0] = (m_op == PEEL_SCAN) & (low_slot.degree == DEGREE_W'(1));
  assign scan_hit[1] = (m_op == PEEL_SCAN) & (high_slot.degree == DEGREE_W'(1));
  assign remove_hit[0] = removing & ~m_half & (low_slot.degree == DEGREE_W'(2));
  assign remove_hit[1] = removing & m_half & (high_slot.degree == DEGREE_W'(2));

  always_ff @(posedge clk) begin
    if (reset) begin
      found_valid <= '0;
      fault <= 1'b0;
    end else begin
      found_valid <= {2{m_active}} & (scan_hit | remove_hit);
      fault <= m_active & (overflow | underflow);
    end
  end

  always_ff @(posedge clk) begin
    found_rule[0] <= low_slot.edges ^ ((m_op == PEEL_REMOVE || taking) ? m_rule : RULE_W'(0));
    found_rule[1] <= high_slot.edges ^ ((m_op == PEEL_REMOVE || taking) ? m_rule : RULE_W'(0));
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
      if (m_active) begin
        assert (forward_q == (pending_valid && pending_addr == m_addr));
      end
      assert (!(write_due && request_valid));
      if (m_active && adding) begin
        assert (next_slot.degree != '0);
      end
      if (m_active && removing) begin
        assert (next_slot.degree != DEGREE_MAX);
        assert (!underflow);
      end
    end
  end

endmodule
