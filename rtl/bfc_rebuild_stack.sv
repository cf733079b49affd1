// Peel stack: rules in peel order, four entries to a word, popped in reverse.
module bfc_rebuild_stack
  import bfc_pkg::*;
  import bfc_rebuild_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     zero_valid,
  input  logic [7:0]               zero_addr,

  input  logic                     restart,
  input  logic                     push,
  input  logic [STACK_ENTRY_W-1:0] push_entry,
  input  logic                     flush,

  input  logic                     pop_start,
  input  logic                     pop_take,
  output logic                     pop_valid,
  output logic [STACK_ENTRY_W-1:0] pop_entry,
  output logic                     pop_empty,
  output logic                     write_busy,

  output logic                     sram_ce,
  output logic                     sram_we,
  output logic [7:0]               sram_addr,
  output logic [PEEL_W-1:0]        sram_wdata,
  input  logic [PEEL_W-1:0]        sram_rdata
);

  // PUSH
  logic [RULE_W:0]                       count_q;
  logic [3:0][STACK_ENTRY_W-1:0]         lane_q;
  logic                                  write_q;
  logic [7:0]                            write_addr_q;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      count_q <= '0;
    end else if (push) begin
      count_q <= count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      lane_q[count_q[1:0]] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= (push & (count_q[1:0] == 2'd3)) | (flush & (count_q[1:0] != 2'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (push || flush) begin
      write_addr_q <= count_q[RULE_W-1:2];
    end
  end

  assign write_busy = write_q;

  // POP
  logic [RULE_W:0]                       remain_q;
  logic [RULE_W:0]                       top_index;
  logic [7:0]                            below_word;   // word of the entry under the top one
  logic                                  fetch;
  logic [7:0]                            fetch_addr;
  logic                                  fetched_q;
  logic [3:0][STACK_ENTRY_W-1:0]         word_q;
  logic                                  word_valid_q;

  assign top_index = remain_q - 1'b1;
  assign below_word = top_index[RULE_W-1:2] - 1'b1;

  // The next word is read in the same cycle that takes lane 0, so a take every other cycle never waits.
  always_comb begin
    fetch = 1'b0;
    fetch_addr = below_word;
    if (pop_start) begin
      fetch = count_q != '0;
      fetch_addr = 8'((count_q - 1'b1) >> 2);
    end else if (pop_take && top_index[1:0] == 2'd0 && remain_q > 1) begin
      fetch = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remain_q <= '0;
      fetched_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      fetched_q <= fetch;
      if (pop_start) begin
        remain_q <= count_q;
      end else if (pop_take) begin
        remain_q <= top_index;
      end
      if (fetched_q) begin
        word_valid_q <= 1'b1;
      end else if (pop_take && top_index[1:0] == 2'd0) begin
        word_valid_q <= 1'b0;
      end else if (pop_start) begin
        word_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetched_q) begin
      word_q <= sram_rdata[4*STACK_ENTRY_W-1:0];
    end
  end

  assign pop_valid = word_valid_q & (remain_q != '0);
  assign pop_entry = word_q[top_index[1:0]];
  assign pop_empty = remain_q == '0;

  // SRAM PORT
  always_comb begin
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_addr = fetch_addr;
    sram_wdata = {(PEEL_W - 4 * STACK_ENTRY_W)'(0), lane_q};
    if (zero_valid) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = zero_addr;
      sram_wdata = '0;
    end else if (write_q) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = write_addr_q;
    end else if (fetch) begin
      sram_ce = 1'b1;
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
      assert (!(write_q && fetch));
      assert (!(pop_take && !pop_valid));
    end
  end

endmodule
