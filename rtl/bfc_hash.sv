// Keyed hash of a flow key into three slot addresses and a check.
module bfc_hash
  import bfc_pkg::*;
(
  input  logic              clk,
  input  logic [KEY_W-1:0]  key,
  input  logic [SEED_W-1:0] seed,
  output logic [SLOT_W-1:0] h0,
  output logic [SLOT_W-1:0] h1,
  output logic [SLOT_W-1:0] h2,
  output logic [CHECK_W-1:0] check
);

  logic [KEY_W-1:0] mixed_in;
  logic [KEY_W-1:0] first_layer;
  logic [KEY_W-1:0] spread;
  logic [KEY_W-1:0] second_layer;
  logic [KEY_W-1:0] stage1_q;
  logic [HASH_W-1:0] folded;
  logic [HASH_W-1:0] stage2_q;

  // STAGE 1: SEED, S-BOX, CROSS-NIBBLE MIX, S-BOX
  assign mixed_in = key ^ seed;

  always_comb begin
    for (int n = 0; n < KEY_W / 4; n++) begin
      first_layer[4*n +: 4] = SBOX[4*mixed_in[4*n +: 4] +: 4];
    end
  end

  always_comb begin
    for (int i = 0; i < KEY_W; i++) begin
      spread[i] = first_layer[i] ^ first_layer[(i + MIX_A) % KEY_W] ^ first_layer[(i + MIX_B) % KEY_W];
    end
  end

  always_comb begin
    for (int n = 0; n < KEY_W / 4; n++) begin
      second_layer[4*n +: 4] = SBOX[4*spread[4*n +: 4] +: 4];
    end
  end

  always_ff @(posedge clk) begin
    stage1_q <= second_layer;
  end

  // STAGE 2: XOR TREES
  always_comb begin
    for (int j = 0; j < HASH_W; j++) begin
      folded[j] = ^(stage1_q & HASH_MASK[j*KEY_W +: KEY_W]);
    end
  end

  always_ff @(posedge clk) begin
    stage2_q <= folded;
  end

  assign h0 = stage2_q[SLOT_W-1:0];
  assign h1 = stage2_q[2*SLOT_W-1:SLOT_W];
  assign h2 = stage2_q[3*SLOT_W-1:2*SLOT_W];
  assign check = stage2_q[HASH_W-1:3*SLOT_W];

endmodule
