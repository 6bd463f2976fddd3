module lane25_miter (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 coef_valid,
  input  logic [1:0][17:0]     coef,
  input  logic [3:0]           coef_scan,
  input  logic                 coef_cand_end,
  input  logic [1:0]           coef_cand_id,
  input  logic [3:0][14:0]     dc_q,
  input  logic [3:0][15:0]     dc_quant,
  input  logic [3:0][12:0]     dc_round,
  input  logic [3:0][14:0]     ac_q,
  input  logic [3:0][15:0]     ac_quant,
  input  logic [3:0][12:0]     ac_round
);

  logic             level_valid[2];
  logic [1:0][17:0] level[2];
  logic             level_negative[2];
  logic [2:0]       level_pair[2];
  logic             level_cand_end[2];
  logic [1:0]       level_cand_id[2];
  logic             distortion_valid[2];
  logic [38:0]      distortion_sum[2];

  quantizer u_original (
    .clk, .reset, .coef_valid, .coef, .coef_scan, .coef_cand_end, .coef_cand_id,
    .dc_q, .dc_quant, .dc_round, .ac_q, .ac_quant, .ac_round,
    .level_valid (level_valid[0]), .level (level[0]), .level_negative (level_negative[0]),
    .level_pair (level_pair[0]), .level_cand_end (level_cand_end[0]), .level_cand_id (level_cand_id[0]),
    .distortion_valid (distortion_valid[0]), .distortion_sum (distortion_sum[0])
  );

  quantizer_mutant u_mutant (
    .clk, .reset, .coef_valid, .coef, .coef_scan, .coef_cand_end, .coef_cand_id,
    .dc_q, .dc_quant, .dc_round, .ac_q, .ac_quant, .ac_round,
    .level_valid (level_valid[1]), .level (level[1]), .level_negative (level_negative[1]),
    .level_pair (level_pair[1]), .level_cand_end (level_cand_end[1]), .level_cand_id (level_cand_id[1]),
    .distortion_valid (distortion_valid[1]), .distortion_sum (distortion_sum[1])
  );

  // reset rule: a reset comes first
  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen <= 1'b1;
    end
  end

  always_comb begin
    if (!seen) begin
      assume (reset);
    end
  end

  // coefficient range: the largest magnitude of a 4x4 transform of 11-bit residuals
  localparam logic signed [17:0] LARGEST = 18'sd32741;

`ifndef ANY_COEF
  always_comb begin
    if (coef_valid) begin
      for (int k = 0; k < 2; k++) begin
        assume ($signed(coef[k]) <= LARGEST && $signed(coef[k]) >= -LARGEST);
      end
    end
  end
`endif

  // outputs that reach a record
  always_comb begin
    if (seen) begin
      assert (level_valid[0] == level_valid[1] && level[0] == level[1] && level_negative[0] == level_negative[1]
              && level_pair[0] == level_pair[1] && level_cand_end[0] == level_cand_end[1]
              && level_cand_id[0] == level_cand_id[1]);
      assert (distortion_valid[0] == distortion_valid[1]);
      if (distortion_valid[0]) begin
        assert (distortion_sum[0] == distortion_sum[1]);
      end
    end
  end

  // invariants for the induction: the sums agree unless the next beat restarts them
`ifndef ANY_COEF
  always_comb begin
    if (seen) begin
      assert (u_original.fresh == u_mutant.fresh);
      assert (u_original.fresh || distortion_sum[0] == distortion_sum[1]);
      assert (u_original.valid == u_mutant.valid);
      assert (!u_original.valid[10] || u_original.square_sum == u_mutant.square_sum);
      assert (!u_original.valid[9] || u_original.square == u_mutant.square);
    end
  end

  // the level stays below 2^16 through its pipeline, so bit 17 is never set where a beat is
  for (genvar i = 0; i < 2; i++) begin : g_lane
    always_comb begin
      if (seen) begin
        assert (!u_original.valid[1] || u_original.g_lane[i].biased1 <= 18'd40932);
        for (int n = 0; n < 4; n++) begin
          assert (!u_original.valid[2] || u_original.g_lane[i].product2[n] <= 22'd613980);
        end
        assert (!u_original.valid[3] || (u_original.g_lane[i].product_low3 <= 26'd10437660
                                         && u_original.g_lane[i].product_high3 <= 26'd10437660));
        assert (!u_original.valid[4] || u_original.level_q[i][17:16] == 2'd0);
        assert (!u_original.valid[4] || u_original.level_q[i] == u_mutant.level_q[i]);
        assert (!u_original.valid[5] || u_original.g_lane[i].dequant5 == u_mutant.g_lane[i].dequant5);
        assert (!u_original.valid[6] || (u_original.g_lane[i].dequant_low6 == u_mutant.g_lane[i].dequant_low6
                                         && u_original.g_lane[i].dequant_high6 == u_mutant.g_lane[i].dequant_high6
                                         && u_original.g_lane[i].magnitude6 == u_mutant.g_lane[i].magnitude6));
        assert (!u_original.valid[7] || u_original.g_lane[i].error7 == u_mutant.g_lane[i].error7);
        assert (!u_original.valid[8] || (u_original.g_lane[i].square_low8 == u_mutant.g_lane[i].square_low8
                                         && u_original.g_lane[i].square_high8 == u_mutant.g_lane[i].square_high8));
      end
    end
  end
`endif

endmodule
