module top99_miter #(
  parameter int MIN_RESET = 8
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
  input  logic [1:0][63:0]     cost_data_original,
  input  logic [1:0][63:0]     cost_data_mutant,
  input  logic [47:0][15:0]    range_cost,
  input  logic [15:0][15:0]    eob_cost,
  input  logic [1:0][15:0]     skip_cost,
  input  logic [1:0][15:0]     dcsign_cost
);

  logic             level_valid;
  logic [1:0][17:0] level;
  logic             level_negative;
  logic [2:0]       level_pair;
  logic             level_cand_end;
  logic [1:0]       level_cand_id;
  logic             distortion_valid;
  logic [38:0]      distortion_sum;

  // the quantizer is not mutated, so one copy feeds both pricers
  quantizer u_quantizer (
    .clk, .reset, .coef_valid, .coef, .coef_scan, .coef_cand_end, .coef_cand_id,
    .dc_q, .dc_quant, .dc_round, .ac_q, .ac_quant, .ac_round,
    .level_valid, .level, .level_negative, .level_pair, .level_cand_end, .level_cand_id,
    .distortion_valid, .distortion_sum
  );

  logic [1:0]       cost_enable0;
  logic [1:0][7:0]  cost_address0;
  logic [1:0]       cost_enable1;
  logic [1:0][7:0]  cost_address1;
  logic [1:0]       rate_valid;
  logic [1:0][21:0] rate;
  logic [1:0][1:0]  rate_cand_id;

  pricer u_original (
    .clk, .reset, .level_valid, .level, .level_negative, .level_pair, .level_cand_end, .level_cand_id, .qctx,
    .cost_enable0 (cost_enable0[0]), .cost_address0 (cost_address0[0]),
    .cost_enable1 (cost_enable1[0]), .cost_address1 (cost_address1[0]),
    .cost_data0 (cost_data_original[0]), .cost_data1 (cost_data_original[1]),
    .range_cost, .eob_cost, .skip_cost, .dcsign_cost,
    .rate_valid (rate_valid[0]), .rate (rate[0]), .rate_cand_id (rate_cand_id[0])
  );

  pricer_mutant u_mutant (
    .clk, .reset, .level_valid, .level, .level_negative, .level_pair, .level_cand_end, .level_cand_id, .qctx,
    .cost_enable0 (cost_enable0[1]), .cost_address0 (cost_address0[1]),
    .cost_enable1 (cost_enable1[1]), .cost_address1 (cost_address1[1]),
    .cost_data0 (cost_data_mutant[0]), .cost_data1 (cost_data_mutant[1]),
    .range_cost, .eob_cost, .skip_cost, .dcsign_cost,
    .rate_valid (rate_valid[1]), .rate (rate[1]), .rate_cand_id (rate_cand_id[1])
  );

  // cost tables: the table words come back two cycles after the read. Both copies start with the same
  // tables and take the same writes, so a read of the same word at the same edge gives the same data
  logic [1:0]           age = 2'd0;
  logic [1:0][1:0]      read_enable_q;
  logic [1:0][1:0][7:0] read_address_q;
  logic [1:0][1:0]      read_enable_qq;
  logic [1:0][1:0][7:0] read_address_qq;

  always_ff @(posedge clk) begin
    age <= (age == 2'd2) ? age : age + 2'd1;
    read_enable_q <= {cost_enable1, cost_enable0};
    read_address_q <= {cost_address1, cost_address0};
    read_enable_qq <= read_enable_q;
    read_address_qq <= read_address_q;
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      if (age < 2'd2 || (read_enable_qq[port] == 2'b11 && read_address_qq[port][0] == read_address_qq[port][1])) begin
        assume (cost_data_original[port] == cost_data_mutant[port]);
      end
    end
  end

  // reset rule: every reset lasts MIN_RESET cycles or more
  logic [3:0] held = 4'd0;

  always_ff @(posedge clk) begin
    held <= reset ? ((held == 4'd15) ? held : held + 4'd1) : 4'd0;
  end

  always_comb begin
    if (held != 4'd0 && held < 4'(MIN_RESET)) begin
      assume (reset);
    end
  end

  // both copies start in the same arbitrary state, every register of the pricer included
  always_comb begin
    if (age == 2'd0) begin
      `include "pricer_start.svh"
    end
  end

  // outputs that reach a record
  always_comb begin
    assert (rate_valid[0] == rate_valid[1]);

    // a run with short resets judges the record strobe alone, which keeps it quick
`ifndef RECORD_STROBE
    if (rate_valid[0]) begin
      assert (rate[0] == rate[1] && rate_cand_id[0] == rate_cand_id[1]);
    end
`endif
  end

`ifndef RECORD_STROBE
  // invariants for the induction: registers outside the mutated cone agree, those inside agree where
  // their stage holds a valid pair, and the first stage differs only after the first edge of a reset
  always_comb begin
    `include "pricer_same.svh"
    assert ((u_original.valid1 == u_mutant.valid1 && u_original.cost_enable0 == u_mutant.cost_enable0
             && u_original.cost_enable1 == u_mutant.cost_enable1) || held == 4'd1);
    assert (!u_original.valid2 || u_original.coded2 == u_mutant.coded2);
    assert (!u_original.valid3 || u_original.coded3 == u_mutant.coded3);
    assert (!u_original.valid4 || u_original.base4 == u_mutant.base4);
    assert (!u_original.valid5 || u_original.base_extra5 == u_mutant.base_extra5);
    assert (!u_original.valid6 || u_original.pair6 == u_mutant.pair6);
    if (age == 2'd2) begin
      for (int port = 0; port < 2; port++) begin
        assert (read_enable_qq[port][0] == u_original.coded3[port] && read_enable_qq[port][1] == u_mutant.coded3[port]);
        assert (read_address_qq[port][0] == read_address_qq[port][1]);
      end
    end
  end
`endif

endmodule
