// Hit and miss counters of one pipe, with its stage of the counter read chain.
module bfc_counters #(
  parameter logic [1:0] PIPE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rst_out_n,          // reset for the next pipe's counters
  input  logic        scan_en,

  // RESULT TAP
  input  logic        res_valid,
  input  logic        res_hit,

  // READ CHAIN, OUTWARD
  input  logic        request_in_valid,
  input  logic [2:0]  request_in_select,
  output logic        request_out_valid,
  output logic [2:0]  request_out_select,

  // READ CHAIN, RETURN
  input  logic        return_in_valid,
  input  logic [2:0]  return_in_select,
  input  logic [47:0] return_in_data,
  output logic        return_out_valid,
  output logic [2:0]  return_out_select,
  output logic [47:0] return_out_data
);

  logic        reset_n_q;
  logic        valid_q;
  logic        hit_q;
  logic [47:0] count [2];               // hit, miss
  logic        match;
  logic        return_clk;

  // LOCAL RESET
  // The core reset runs along the counters through one flop per pipe, so that each pipe's
  // counters have a short reset net of their own. Pipe p's counters clear p + 1 cycles late.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign rst_out_n = reset_n_q;

  // RESULT TAP
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q <= 1'b0;
      hit_q <= 1'b0;
    end else begin
      valid_q <= res_valid;
      hit_q <= res_hit;
    end
  end

  // COUNTERS
  // Each count is four 12-bit segments. A registered flag marks a segment that is all ones,
  // so that the carry into the next segment needs no 48-bit carry chain at the core clock.
  for (genvar c = 0; c < 2; c++) begin : g_count
    logic [11:0] segment_q [4];
    logic [2:0]  full_q;
    logic [3:0]  step;

    assign step[0] = valid_q && (hit_q == (c == 0));
    assign step[1] = step[0] && full_q[0];
    assign step[2] = step[1] && full_q[1];
    assign step[3] = step[2] && full_q[2];

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        for (int k = 0; k < 4; k++) begin
          segment_q[k] <= '0;
        end
        full_q <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (step[k]) begin
            segment_q[k] <= segment_q[k] + 12'd1;
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (step[k]) begin
            full_q[k] <= segment_q[k] == 12'hffe;
          end
        end
      end
    end

    assign count[c] = {segment_q[3], segment_q[2], segment_q[1], segment_q[0]};
  end

  // READ CHAIN
  assign match = return_in_select[1:0] == PIPE;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      request_out_valid <= 1'b0;
      return_out_valid <= 1'b0;
    end else begin
      request_out_valid <= request_in_valid;
      return_out_valid <= return_in_valid;
    end
    request_out_select <= request_in_select;
  end

  bfc_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_in_valid),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_out_select <= return_in_select;
    if (match) begin
      return_out_data <= return_in_select[2] ? count[1] : count[0];
    end else begin
      return_out_data <= return_in_data;
    end
  end

endmodule
