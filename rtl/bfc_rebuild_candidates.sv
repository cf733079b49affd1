// Queues of degree-one slots found while peeling, one per table half.
module bfc_rebuild_candidates
  import bfc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         enable,

  input  logic [2:0][1:0]              found_valid,
  input  logic [2:0][1:0][RULE_W-1:0]  found_rule,

  input  logic                         take,
  output logic                         candidate_valid,
  output logic [RULE_W-1:0]            candidate_rule,
  output logic [1:0]                   candidate_table,

  output logic                         space,
  output logic                         dropped
);

  localparam int QUEUES = 6;
  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [QUEUES-1:0]               push;
  logic [QUEUES-1:0][RULE_W-1:0]   push_rule;
  logic [QUEUES-1:0]               full;
  logic [QUEUES-1:0]               next_full;
  logic [QUEUES-1:0]               ready;
  logic [QUEUES-1:0]               pop;
  logic [QUEUES-1:0][RULE_W-1:0]   head_rule;

  // Queue 2t+h holds slots of table t, half h.
  assign push = {QUEUES{enable}} & found_valid;
  assign push_rule = found_rule;

  // QUEUES
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic [DEPTH-1:0][RULE_W-1:0] entry_q;
    logic [POINTER_W-1:0]         head_q;
    logic [POINTER_W-1:0]         tail_q;
    logic [POINTER_W:0]           count_q;
    logic                         accept;
    logic [POINTER_W:0]           next_count;

    assign full[queue] = count_q == (POINTER_W + 1)'(DEPTH);
    assign ready[queue] = count_q != '0;
    assign accept = push[queue] & ~full[queue];
    assign next_count = count_q + (POINTER_W + 1)'(accept) - (POINTER_W + 1)'(pop[queue]);
    assign next_full[queue] = next_count == (POINTER_W + 1)'(DEPTH);
    assign head_rule[queue] = entry_q[head_q];

    always_ff @(posedge clk) begin
      if (reset || !enable) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
      end else begin
        if (accept) begin
          tail_q <= tail_q + 1'b1;
        end
        if (pop[queue]) begin
          head_q <= head_q + 1'b1;
        end
        count_q <= next_count;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        entry_q[tail_q] <= push_rule[queue];
      end
    end
  end

  // ROUND-ROBIN SELECT
  // Queues above the last grant are tried first, then all of them, which keeps the grant one-hot and shallow.
  logic [QUEUES-1:0]               mask_q;
  logic [QUEUES-1:0]               masked;
  logic [QUEUES-1:0]               grant_masked;
  logic [QUEUES-1:0]               grant_any;
  logic [QUEUES-1:0]               grant;
  logic                            load;
  logic [RULE_W-1:0]               select_rule;
  logic [1:0]                      select_table;

  assign masked = ready & mask_q;
  assign grant_masked = masked & ~(masked - 1'b1);
  assign grant_any = ready & ~(ready - 1'b1);
  assign grant = (|masked) ? grant_masked : grant_any;
  assign load = enable & (|ready) & (~candidate_valid | take);
  assign pop = grant & {QUEUES{load}};

  always_comb begin
    select_rule = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      select_rule = select_rule | (head_rule[queue] & {RULE_W{grant[queue]}});
    end
  end

  assign select_table = {grant[5] | grant[4], grant[3] | grant[2]};

  // CANDIDATE REGISTER
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      candidate_valid <= 1'b0;
      mask_q <= '1;
    end else if (load) begin
      candidate_valid <= 1'b1;
      mask_q <= ~((grant << 1) - 1'b1);
    end else if (take) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      candidate_rule <= select_rule;
      candidate_table <= select_table;
    end
  end

  // A full queue drops the slot, and a later scan pass finds it again.
  always_ff @(posedge clk) begin
    if (reset) begin
      space <= 1'b0;
      dropped <= 1'b0;
    end else begin
      space <= enable & ~|next_full;
      dropped <= |(push & full);
    end
  end

endmodule
