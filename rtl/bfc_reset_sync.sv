// Reset synchronizer; the reset it gives is used synchronously.
module bfc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  assign rst_n_out = sync_q;

endmodule
