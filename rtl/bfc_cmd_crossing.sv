// Command crossing from the ring node to the core side, held in the ring domain until acknowledged.
module bfc_cmd_crossing
  import bfc_pkg::*;
(
  input  logic             scan_en,

  // RING SIDE
  input  logic             ring_clk,
  input  logic             ring_align,        // in reset, follow the acknowledge toggle
  input  logic             ring_align_value,
  input  logic             ring_launch,
  input  logic             ring_header_we,
  input  logic             ring_arg_we,
  input  logic [3:0]       ring_key_we,
  input  logic [2:0]       ring_op,
  input  logic [7:0]       ring_seq,
  input  logic [9:0]       ring_arg,
  input  logic [31:0]      ring_word,
  output logic             ring_req,
  output logic [7:0]       ring_held_seq,

  // CORE SIDE
  input  logic             clk,
  input  logic             core_track,        // core or ring reset, no capture
  output logic             core_valid,
  output logic [2:0]       core_op,
  output logic [7:0]       core_seq,
  output logic [9:0]       core_arg,
  output logic [KEY_W-1:0] core_key
);

  logic             req_q;
  logic [2:0]       held_op_q;
  logic [7:0]       held_seq_q;
  logic [9:0]       held_arg_q;
  logic [KEY_W-1:0] held_key_q;
  logic             header_clk;
  logic             arg_clk;
  logic [3:0]       key_clk;

  logic             req_sync;
  logic             req_seen_q;
  logic             capture;
  logic             capture_clk;
  logic             valid_q;

  // REQUEST TOGGLE
  always_ff @(posedge ring_clk) begin
    if (ring_align) begin
      req_q <= ring_align_value;
    end else if (ring_launch) begin
      req_q <= ~req_q;
    end
  end

  assign ring_req = req_q;
  assign ring_held_seq = held_seq_q;

  // HOLDING REGISTER
  bfc_clock_gate u_header_gate (
    .clk       (ring_clk),
    .enable    (ring_header_we),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    held_op_q <= ring_op;
    held_seq_q <= ring_seq;
  end

  bfc_clock_gate u_arg_gate (
    .clk       (ring_clk),
    .enable    (ring_arg_we),
    .scan_en   (scan_en),
    .gated_clk (arg_clk)
  );

  always_ff @(posedge arg_clk) begin
    held_arg_q <= ring_arg;
  end

  for (genvar k = 0; k < 4; k++) begin : g_key_word
    localparam int LOW = 32 * k;
    localparam int WIDTH = (k == 3) ? KEY_W - 96 : 32;

    bfc_clock_gate u_key_gate (
      .clk       (ring_clk),
      .enable    (ring_key_we[k]),
      .scan_en   (scan_en),
      .gated_clk (key_clk[k])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge key_clk[k]) begin
      word_q <= ring_word[WIDTH-1:0];
    end

    assign held_key_q[LOW +: WIDTH] = word_q;
  end

  // CORE CAPTURE
  bfc_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  assign capture = (req_sync != req_seen_q) && !core_track;

  always_ff @(posedge clk) begin
    req_seen_q <= req_sync;
    valid_q <= capture;
  end

  bfc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_op <= held_op_q;
    core_seq <= held_seq_q;
    core_arg <= held_arg_q;
    core_key <= held_key_q;
  end

  assign core_valid = valid_q;

endmodule
