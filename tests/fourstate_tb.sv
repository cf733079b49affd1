`timescale 1ns/1fs

module bfc_fourstate_tb;

  import bfc_pkg::*;

  // CONSTANTS
  localparam real CLK_PERIOD = 0.9259;
  localparam real RING_PERIOD = 4.0;
  localparam int RESET_CYCLES = 8;             // ring cycles, the specification's minimum
  localparam int CHECK_CYCLES = 400;           // core cycles after each release
  localparam int RING_START = 12;              // ring cycles from a release to the first frame
  localparam int REPORT_LIMIT = 20;
  localparam logic [7:0] OTHER_NODE = 8'h22;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [31:0] STATUS_SELECT = 32'd8;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // DUT
  logic               rst_n = 1'b0;
  logic               rst_ring_n = 1'b0;
  logic               key_valid [4];
  logic [KEY_W-1:0]   key_data [4];
  logic [TAG_W-1:0]   key_tag [4];
  logic               key_ready [4];
  logic               res_valid [4];
  logic               res_hit [4];
  logic               res_spill [4];
  logic [RULE_W-1:0]  res_rule [4];
  logic [TAG_W-1:0]   res_tag [4];
  logic               ring_in_valid = 1'b0;
  logic [31:0]        ring_in_data = '0;
  logic               ring_out_valid;
  logic [31:0]        ring_out_data;
  logic [11:0]        scan_out;

  bfc_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .scan_in        (12'b0),
    .scan_out       (scan_out),
    .key0_valid     (key_valid[0]),
    .key0_data      (key_data[0]),
    .key0_tag       (key_tag[0]),
    .key0_ready     (key_ready[0]),
    .key1_valid     (key_valid[1]),
    .key1_data      (key_data[1]),
    .key1_tag       (key_tag[1]),
    .key1_ready     (key_ready[1]),
    .key2_valid     (key_valid[2]),
    .key2_data      (key_data[2]),
    .key2_tag       (key_tag[2]),
    .key2_ready     (key_ready[2]),
    .key3_valid     (key_valid[3]),
    .key3_data      (key_data[3]),
    .key3_tag       (key_tag[3]),
    .key3_ready     (key_ready[3]),
    .res0_valid     (res_valid[0]),
    .res0_hit       (res_hit[0]),
    .res0_spill     (res_spill[0]),
    .res0_rule      (res_rule[0]),
    .res0_tag       (res_tag[0]),
    .res1_valid     (res_valid[1]),
    .res1_hit       (res_hit[1]),
    .res1_spill     (res_spill[1]),
    .res1_rule      (res_rule[1]),
    .res1_tag       (res_tag[1]),
    .res2_valid     (res_valid[2]),
    .res2_hit       (res_hit[2]),
    .res2_spill     (res_spill[2]),
    .res2_rule      (res_rule[2]),
    .res2_tag       (res_tag[2]),
    .res3_valid     (res_valid[3]),
    .res3_hit       (res_hit[3]),
    .res3_spill     (res_spill[3]),
    .res3_rule      (res_rule[3]),
    .res3_tag       (res_tag[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // KEY DRIVERS
  // Every pipe is offered a new key in every cycle, reset included, so that the first cycle of ready
  // after each reset carries a lookup.
  longint core_cycle = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      key_valid[p] = 1'b1;
      key_data[p] = '0;
      key_tag[p] = '0;
    end
  end

  always @(negedge clk) begin
    core_cycle <= core_cycle + 1;
    for (int p = 0; p < 4; p++) begin
      key_data[p] <= {4{core_cycle[29:0] ^ 30'(30'h0a5a5a5 * (p + 1))}};
      key_tag[p] <= core_cycle[15:0] ^ 16'(16'h1000 * p);
    end
  end

  // CHECKS
  bit checking = 1'b0;
  int errors = 0;
  string first_error = "";
  string window_name = "power-up";
  int results [4];
  int ring_words;

  task automatic report(input string message);
    string line;
    line = $sformatf("%s at %0.3f ns (%s)", message, $realtime, window_name);
    if (errors == 0) begin
      first_error = line;
    end
    if (errors < REPORT_LIMIT) begin
      $display("ERROR %s", line);
    end
    errors++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(key_ready[p])) report($sformatf("key%0d_ready is %b", p, key_ready[p]));
        if ($isunknown(res_valid[p])) report($sformatf("res%0d_valid is %b", p, res_valid[p]));
        if ($isunknown(res_hit[p])) report($sformatf("res%0d_hit is %b", p, res_hit[p]));
        if ($isunknown(res_spill[p])) report($sformatf("res%0d_spill is %b", p, res_spill[p]));
        if ($isunknown(res_rule[p])) report($sformatf("res%0d_rule is %b", p, res_rule[p]));
        if ($isunknown(res_tag[p])) report($sformatf("res%0d_tag is %b", p, res_tag[p]));
        if (res_valid[p] === 1'b1) results[p]++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid !== 1'b0 && $isunknown(ring_out_data)) begin
        report($sformatf("ring_out_data is %h with ring_out_valid high", ring_out_data));
      end
      if (ring_out_valid === 1'b1) ring_words++;
    end
  end

  // A two-state simulator would pass every check above, so the run fails unless the outputs start unknown.
  bit started_unknown = 1'b0;

  initial begin
    @(negedge clk);
    started_unknown = $isunknown(key_ready[0]);
  end

  // RING DRIVER
  task automatic send_word(input logic valid, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid <= valid;
    ring_in_data <= valid ? data : 32'b0;
  endtask

  task automatic send_read(input logic [7:0] sequence_number);
    send_word(1'b1, {NODE_ID, OP_READ, sequence_number, 8'd2});
    send_word(1'b1, STATUS_SELECT);
  endtask

  // A frame for another node and a READ of the status word, so that the pass-through path and an answer
  // both reach ring_out.
  task automatic send_frames(input logic [7:0] sequence_number);
    send_word(1'b1, {OTHER_NODE, 8'h01, sequence_number, 8'd3});
    send_word(1'b1, 32'h1234_5678);
    send_word(1'b1, 32'h9abc_def0);
    send_word(1'b0, '0);
    send_word(1'b0, '0);
    send_read(sequence_number + 8'd1);
    send_word(1'b0, '0);
  endtask

  // RESET WINDOWS
  // A mid-run reset is asserted in the cycle that ends a READ frame, so that the command is on its way to
  // the core when the reset arrives.
  task automatic reset_window(input string name, input bit core, input bit ring, input logic [7:0] sequence_number);
    window_name = name;
    if (checking) begin
      send_read(sequence_number - 8'd1);
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    if (core) rst_n <= 1'b0;
    if (ring) rst_ring_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);

    @(negedge ring_clk);
    rst_n <= 1'b1;
    rst_ring_n <= 1'b1;
    checking = 1'b1;
    for (int p = 0; p < 4; p++) results[p] = 0;
    ring_words = 0;

    fork
      begin
        repeat (RING_START) @(posedge ring_clk);
        send_frames(sequence_number);
      end
    join_none
    repeat (CHECK_CYCLES) @(posedge clk);

    $display("%-12s results %4d %4d %4d %4d  ring words %2d  unknowns so far %0d",
             name, results[0], results[1], results[2], results[3], ring_words, errors);
    for (int p = 0; p < 4; p++) begin
      if (results[p] == 0) report($sformatf("no result on pipe %0d", p));
    end
    if (ring_words == 0) report("no word on ring_out");
  endtask

  // SEQUENCE
  initial begin
    reset_window("power-up", 1'b1, 1'b1, 8'h10);
    reset_window("core reset", 1'b1, 1'b0, 8'h20);
    reset_window("ring reset", 1'b0, 1'b1, 8'h30);
    reset_window("both resets", 1'b1, 1'b1, 8'h40);

    // Print the verdict away from the rising edges, so that no message of the design follows it.
    @(negedge clk);
    if (!started_unknown) begin
      report("key0_ready was known before the first reset, so the run is not four-state");
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors, first %s", errors, first_error);
    end
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #20us;
    $display("FOURSTATE FAIL: time-out at %0.3f ns (%s)", $realtime, window_name);
    $finish(0);
  end

endmodule
