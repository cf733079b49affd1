// Response crossing from the core side to the ring node, held in the core domain until the next command.
module bfc_rsp_crossing (
  input  logic        scan_en,

  // CORE SIDE
  input  logic        clk,
  input  logic        core_track,             // core or ring reset
  input  logic        core_load,
  input  logic [7:0]  core_status,
  input  logic [7:0]  core_seq,
  input  logic [47:0] core_data,

  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_align,             // in reset, follow the acknowledge toggle
  input  logic        ring_sent,
  output logic        ring_ack_sync,
  output logic        ring_ack_seen,
  output logic        ring_full,
  output logic [7:0]  ring_status,
  output logic [7:0]  ring_seq,
  output logic [47:0] ring_data
);

  // The acknowledge toggle is cleared only after six cycles of reset, so that the ring side
  // always sees the reset no later than the cleared toggle and never takes it for a response.
  localparam int CLEAR_DELAY = 6;

  logic [CLEAR_DELAY-1:0] track_history_q;
  logic                   ack_q;
  logic                   send_q;
  logic                   load_clk;
  logic [7:0]             held_status_q;
  logic [7:0]             held_seq_q;
  logic [47:0]            held_data_q;

  logic                   ack_sync;
  logic                   ack_seen_q;
  logic                   full_q;
  logic                   take;
  logic                   take_clk;

  // HOLDING REGISTER
  bfc_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (core_load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    held_status_q <= core_status;
    held_seq_q <= core_seq;
    held_data_q <= core_data;
  end

  // ACKNOWLEDGE TOGGLE
  always_ff @(posedge clk) begin
    track_history_q <= {track_history_q[CLEAR_DELAY-2:0], core_track};
    send_q <= core_load && !core_track;
    if (core_track && (&track_history_q)) begin
      ack_q <= 1'b0;
    end else if (send_q && !core_track) begin
      ack_q <= ~ack_q;
    end
  end

  // RING CAPTURE
  bfc_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign take = (ack_sync != ack_seen_q) && !full_q && !ring_align;

  always_ff @(posedge ring_clk) begin
    if (ring_align || take) begin
      ack_seen_q <= ack_sync;
    end
    if (!ring_rst_n) begin
      full_q <= 1'b0;
    end else if (take) begin
      full_q <= 1'b1;
    end else if (ring_sent) begin
      full_q <= 1'b0;
    end
  end

  bfc_clock_gate u_take_gate (
    .clk       (ring_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    ring_status <= held_status_q;
    ring_seq <= held_seq_q;
    ring_data <= held_data_q;
  end

  assign ring_ack_sync = ack_sync;
  assign ring_ack_seen = ack_seen_q;
  assign ring_full = full_q;

endmodule
