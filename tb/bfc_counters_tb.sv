`timescale 1ns/1ps

module bfc_counters_tb;

  // CONSTANTS
  localparam logic [47:0] ALL_ONES = '1;
  localparam int COUNTERS = 8;                 // select s: hits of pipe s, then misses of pipe s - 4
  localparam int READ_LIMIT = 40;              // core cycles from request to return
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_EARLY = 2;              // results this close before a clear may still count
  localparam int CLEAR_LATE = 8;               // results this long after a clear must count

  // RUN CONTROL
  real clk_period = 0.8889;
  int errors = 0;
  int reads = 0;
  longint cycle = 0;

  // BENCH SIDE OF THE COUNTERS
  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        clear = 1'b0;
  logic [3:0]  tap_valid = '0;
  logic [3:0]  tap_hit = '0;
  logic        request_valid = 1'b0;
  logic [2:0]  request_select = '0;
  logic        return_valid;
  logic [2:0]  return_select;
  logic [47:0] return_data;

  // Preload requests, served by the design side
  logic [47:0] preload_value [COUNTERS];
  logic [COUNTERS-1:0] preload_mask = '0;
  bit          preload_lower_only = 1'b0;
  event        preload_now;

  // BENCH MODEL
  logic [47:0] expected [COUNTERS];
  longint      driven [COUNTERS];              // results driven since time zero

  initial begin
    foreach (expected[i]) begin
      expected[i] = '0;
      driven[i] = 0;
      preload_value[i] = '0;
    end
  end

`ifdef NETLIST
  // DESIGN: THE TOP NETLIST
  // The partitions are empty stand-ins. The pipes' result pins, the dispatch's read request and the head
  // of the counters' reset chain are forced, and the flops are preloaded through their cell models.
  wire        ring_out_valid;
  wire [31:0] ring_out_data;

  bfc_top dut (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (clk),
    .rst_ring_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .ring_in_valid (1'b0),
    .ring_in_data  (32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  `include "counters_netlist.svh"

`else
  // DESIGN: FOUR COUNTER UNITS CHAINED AS IN THE TOP
  logic        counter_rst_n  [5];
  logic        chain_valid    [5];
  logic [2:0]  chain_select   [5];
  logic        back_valid     [5];
  logic [2:0]  back_select    [5];
  logic [47:0] back_data      [5];

  assign counter_rst_n[0] = core_rst_n && !clear;
  assign chain_valid[0] = request_valid;
  assign chain_select[0] = request_select;
  assign back_valid[4] = chain_valid[4];
  assign back_select[4] = chain_select[4];
  assign back_data[4] = '0;
  assign return_valid = back_valid[0];
  assign return_select = back_select[0];
  assign return_data = back_data[0];

  for (genvar p = 0; p < 4; p++) begin : g_counters
    bfc_counters #(.PIPE(2'(p))) u_counters (
      .clk                (clk),
      .rst_n              (counter_rst_n[p]),
      .rst_out_n          (counter_rst_n[p+1]),
      .scan_en            (1'b0),
      .res_valid          (tap_valid[p]),
      .res_hit            (tap_hit[p]),
      .request_in_valid   (chain_valid[p]),
      .request_in_select  (chain_select[p]),
      .request_out_valid  (chain_valid[p+1]),
      .request_out_select (chain_select[p+1]),
      .return_in_valid    (back_valid[p+1]),
      .return_in_select   (back_select[p+1]),
      .return_in_data     (back_data[p+1]),
      .return_out_valid   (back_valid[p]),
      .return_out_select  (back_select[p]),
      .return_out_data    (back_data[p])
    );
  end

  // PRELOAD
  // Segments and all-ones flags are written as counting would leave them (flag k set when segment k is
  // all ones). Nothing else is written, so any other state of the counter is reached by counting.
  for (genvar p = 0; p < 4; p++) begin : g_preload
    for (genvar c = 0; c < 2; c++) begin : g_count
      always @(preload_now) begin
        if (preload_mask[4 * c + p]) begin
          for (int k = 0; k < 3; k++) begin
            g_counters[p].u_counters.g_count[c].segment_q[k] = preload_value[4 * c + p][12 * k +: 12];
            g_counters[p].u_counters.g_count[c].full_q[k] = &preload_value[4 * c + p][12 * k +: 12];
          end
          if (!preload_lower_only) begin
            g_counters[p].u_counters.g_count[c].segment_q[3] = preload_value[4 * c + p][47:36];
          end
        end
      end
    end
  end
`endif

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // REPORTING
  function automatic void error(string text);
    errors++;
    if (errors <= 30) $display("ERROR at %0t ps (cycle %0d): %s", $time, cycle, text);
  endfunction

  function automatic string counter_name(int select);
    if (select < 4) return $sformatf("hit counter of pipe %0d", select);
    return $sformatf("miss counter of pipe %0d", select - 4);
  endfunction

  // BENCH MODEL
  // A counter stops at all ones.
  function automatic void count(int select);
    driven[select]++;
    if (expected[select] != ALL_ONES) expected[select] = expected[select] + 48'd1;
  endfunction

  function automatic void model_zero();
    foreach (expected[i]) expected[i] = '0;
  endfunction

  // DRIVERS
  // Inputs change on the falling edge. One result per pipe and cycle: a hit steps select p, a miss p + 4.
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      tap_valid = '0;
      tap_hit = '0;
    end
  endtask

  task automatic results(logic [3:0] valid, logic [3:0] hit);
    @(negedge clk);
    tap_valid = valid;
    tap_hit = hit & valid;
    for (int p = 0; p < 4; p++) begin
      if (valid[p]) count(hit[p] ? p : p + 4);
    end
  endtask

  // Every pipe gets the same pattern: bit n of a word is the result of cycle n (1 hit, 0 miss).
  task automatic pattern(int cycles, logic [31:0] pipe0, logic [31:0] pipe1, logic [31:0] pipe2, logic [31:0] pipe3);
    for (int n = 0; n < cycles; n++) results(4'hf, {pipe3[n], pipe2[n], pipe1[n], pipe0[n]});
    idle(4);
  endtask

  task automatic random_results(int cycles, int valid_percent);
    logic [3:0] valid;
    for (int n = 0; n < cycles; n++) begin
      for (int p = 0; p < 4; p++) valid[p] = $urandom_range(99) < valid_percent;
      results(valid, 4'($urandom));
    end
    idle(4);
  endtask

  task automatic core_reset();
    @(negedge clk);
    core_rst_n = 1'b0;
    idle(RESET_CYCLES);
    core_rst_n = 1'b1;
    model_zero();
    idle(RESET_CYCLES);
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    model_zero();
  endtask

  // Every counter not in the mask keeps its value.
  task automatic preload(logic [COUNTERS-1:0] mask, logic [47:0] value, bit lower_only);
    idle(4);
    @(negedge clk);
    for (int i = 0; i < COUNTERS; i++) begin
      if (mask[i]) begin
        preload_value[i] = value;
        if (lower_only) expected[i] = {expected[i][47:36], value[35:0]};
        else expected[i] = value;
      end
    end
    preload_mask = mask;
    preload_lower_only = lower_only;
    -> preload_now;
    #0;
    preload_mask = '0;
  endtask

  // READ CHAIN
  task automatic read(int select, output logic [47:0] value);
    int waited;
    @(negedge clk);
    request_valid = 1'b1;
    request_select = 3'(select);
    @(negedge clk);
    request_valid = 1'b0;
    request_select = 3'($urandom);
    waited = 0;
    while (return_valid !== 1'b1 && waited < READ_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    value = return_data;
    reads++;
    if (return_valid !== 1'b1) begin
      error($sformatf("READ of the %s: no return within %0d cycles", counter_name(select), READ_LIMIT));
      value = 'x;
      return;
    end
`ifndef NETLIST
    // Pipe 0's return select drives nothing in the top, so the netlist has no flop for it.
    if (return_select !== 3'(select)) error($sformatf("READ of select %0d returned select %0d", select, return_select));
`endif
    @(negedge clk);
    if (return_valid !== 1'b0) error($sformatf("READ of select %0d: return valid for more than one cycle", select));
  endtask

  task automatic check_all(string when);
    logic [47:0] value;
    for (int select = 0; select < COUNTERS; select++) begin
      read(select, value);
      if (value !== expected[select]) begin
        error($sformatf("%s: %s reads %h, expected %h", when, counter_name(select), value, expected[select]));
      end
    end
  endtask

  // Counts after a clear under traffic: results more than CLEAR_LATE cycles after it must count, results
  // more than CLEAR_EARLY cycles before it must not, and those between may or may not.
  task automatic clear_under_traffic(int valid_percent);
    longint start_count [COUNTERS];
    longint settled_count [COUNTERS];
    logic [47:0] value;
    fork
      begin
        random_results(CLEAR_EARLY + CLEAR_LATE + 40, valid_percent);
      end
      begin
        repeat (12) @(negedge clk);
        #(clk_period / 4.0);
        foreach (start_count[i]) start_count[i] = driven[i];
        repeat (CLEAR_EARLY) @(negedge clk);
        #(clk_period / 4.0);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        repeat (CLEAR_LATE - 1) @(negedge clk);
        #(clk_period / 4.0);
        foreach (settled_count[i]) settled_count[i] = driven[i];
      end
    join
    for (int select = 0; select < COUNTERS; select++) begin
      read(select, value);
      if (value === 'x || value < driven[select] - settled_count[select] || value > driven[select] - start_count[select]) begin
        error($sformatf("clear under traffic: %s reads %h, expected %0d to %0d", counter_name(select), value,
                        driven[select] - settled_count[select], driven[select] - start_count[select]));
      end
      expected[select] = value;
    end
  endtask

  // RUN
  // A count of 2^48 - 3 is reached in two steps, so that the carry into segment 3 and the saturation
  // decision are made by counting, never written by the bench.
  task automatic approach_all_ones();
    preload('1, 48'hffe_fff_fff_ffc, 1'b0);
    pattern(8, 32'h55, 32'hf0, 32'h0f, 32'h99);
    check_all("carry into segment 3");
    preload('1, 48'hfff_fff_fff_ff9, 1'b1);
    pattern(8, 32'haa, 32'h0f, 32'hf0, 32'h66);
    check_all("at 2^48 - 3");
  endtask

  // Each start is all ones but for one segment, so a saturation term that leaves that segment out stops the
  // count there instead of carrying.
  task automatic carry_near_all_ones();
    logic [47:0] starts [4] = '{48'hfff_fff_ffe_ffc, 48'hfff_ffe_fff_ffc, 48'hffe_fff_fff_ffc, 48'h7ff_fff_fff_ffc};
    foreach (starts[i]) begin
      preload('1, starts[i], 1'b0);
      pattern(8, 32'h5a, 32'h3c, 32'hc3, 32'ha5);
      check_all($sformatf("carry from %h", starts[i]));
    end
  endtask

  initial begin
    idle(RESET_CYCLES);
    core_reset();
    check_all("after reset");

    random_results(40, 70);
    check_all("counting from zero");

    // one segment short of all ones
    carry_near_all_ones();

    // back to back across all ones
    approach_all_ones();
    pattern(2, 32'h1, 32'h2, 32'h1, 32'h2);
    check_all("at 2^48 - 2");
    pattern(2, 32'h2, 32'h1, 32'h2, 32'h1);
    check_all("at all ones");
    pattern(24, 32'h55_5555, 32'h00_0fff, 32'hf0_f0f0, 32'hff_00ff);
    check_all("stopped at all ones");
    random_results(60, 90);
    check_all("stopped at all ones under random results");

    // clear and count again
    pulse_clear();
    idle(RESET_CYCLES);
    check_all("after a clear at all ones");
    random_results(50, 80);
    check_all("counting after a clear");

    approach_all_ones();
    pattern(16, 32'h5555, 32'h00ff, 32'hffff, 32'h0000);
    check_all("back to back across all ones");
    clear_under_traffic(100);
    random_results(30, 60);
    check_all("counting after a clear under traffic");

    // core reset from all ones
    approach_all_ones();
    pattern(8, 32'h55, 32'hff, 32'h00, 32'h3c);
    check_all("all ones before a core reset");
    core_reset();
    check_all("after a core reset at all ones");
    random_results(50, 80);
    check_all("counting after a core reset");

    $display("counters: %0d reads checked", reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200_000.0);
    $display("ERROR watchdog: still running after 200 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
