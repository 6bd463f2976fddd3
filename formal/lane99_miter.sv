module lane99_miter #(
  parameter int MIN_RESET = 1
) (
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
  input  logic [3:0][12:0]     ac_round,
  input  logic [3:0][1:0]      qctx,
  input  logic [63:0]          cost_data0,
  input  logic [63:0]          cost_data1,
  input  logic [47:0][15:0]    range_cost,
  input  logic [15:0][15:0]    eob_cost,
  input  logic [1:0][15:0]     skip_cost,
  input  logic [1:0][15:0]     dcsign_cost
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

  // the record strobe of the lane, from the original's levels
  logic        cost_enable0;
  logic [7:0]  cost_address0;
  logic        cost_enable1;
  logic [7:0]  cost_address1;
  logic        rate_valid;
  logic [21:0] rate;
  logic [1:0]  rate_cand_id;

  pricer u_pricer (
    .clk, .reset,
    .level_valid (level_valid[0]), .level (level[0]), .level_negative (level_negative[0]),
    .level_pair (level_pair[0]), .level_cand_end (level_cand_end[0]), .level_cand_id (level_cand_id[0]),
    .qctx, .cost_enable0, .cost_address0, .cost_enable1, .cost_address1, .cost_data0, .cost_data1,
    .range_cost, .eob_cost, .skip_cost, .dcsign_cost, .rate_valid, .rate, .rate_cand_id
  );

  // reset rule: a reset comes first, and every reset lasts MIN_RESET cycles or more
  logic [3:0] held = 4'd0;
  logic       seen = 1'b0;

  always_ff @(posedge clk) begin
    held <= reset ? ((held == 4'd15) ? held : held + 4'd1) : 4'd0;
    if (reset) begin
      seen <= 1'b1;
    end
  end

  always_comb begin
    if (!seen || (held != 4'd0 && held < 4'(MIN_RESET))) begin
      assume (reset);
    end
  end

  // feed rule: no gap between the coefficients of a candidate unless a reset cuts it short
  logic open = 1'b0;

  always_ff @(posedge clk) begin
    open <= !reset && coef_valid && !coef_cand_end;
  end

`ifndef ALLOW_GAP
  always_comb begin
    if (open && !reset) begin
      assume (coef_valid);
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
      assert (rate_valid == distortion_valid[0]);
      if (rate_valid) begin
        assert (distortion_sum[0] == distortion_sum[1]);
      end
    end
  end

  // invariants for the induction: inside a candidate every stage holds a beat, and the sums agree
`ifndef ALLOW_GAP
  always_comb begin
    if (seen) begin
      assert (!(u_original.valid[1] && !u_original.cand_end[1]) || open);
      for (int k = 2; k <= 10; k++) begin
        assert (!(u_original.valid[k] && !u_original.cand_end[k]) || u_original.valid[k - 1]);
      end
      assert (u_original.fresh == u_mutant.fresh);
      assert (u_original.fresh || u_original.valid[10]);
      assert (u_original.fresh || distortion_sum[0] == distortion_sum[1]);
    end
  end
`endif

endmodule
