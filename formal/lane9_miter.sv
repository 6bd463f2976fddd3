// the original copy of each unit runs on the gated pipeline clock, the mutant copy on the free clock
module lane9_fdct_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         row_valid,
  input  logic [1:0]   row_index,
  input  logic [43:0]  row_data,
  input  logic         row_cand_end,
  input  logic [1:0]   row_cand_id
);

  logic             pipe_clk;
  logic             coef_valid[2];
  logic [1:0][17:0] coef[2];
  logic [3:0]       coef_scan[2];
  logic             coef_cand_end[2];
  logic [1:0]       coef_cand_id[2];

  clock_gate u_gate (.clk, .enable, .test_enable (1'b0), .gated_clk (pipe_clk));

  fdct4x4 u_original (
    .clk (pipe_clk), .scan_en (1'b0), .reset, .row_valid, .row_index, .row_data, .row_cand_end, .row_cand_id,
    .coef_valid (coef_valid[0]), .coef (coef[0]), .coef_scan (coef_scan[0]),
    .coef_cand_end (coef_cand_end[0]), .coef_cand_id (coef_cand_id[0])
  );

  fdct4x4 u_mutant (
    .clk, .scan_en (1'b0), .reset, .row_valid, .row_index, .row_data, .row_cand_end, .row_cand_id,
    .coef_valid (coef_valid[1]), .coef (coef[1]), .coef_scan (coef_scan[1]),
    .coef_cand_end (coef_cand_end[1]), .coef_cand_id (coef_cand_id[1])
  );

  // gate closed only on an empty unit
  logic drained;

  assign drained = u_original.stage[13:1] == '0 && !u_original.emit_active && !coef_valid[0];

`ifndef BUSY_GATE
  always_comb begin
    if (!u_gate.enable_latched) begin
      assume (drained && !row_valid && !reset);
    end
  end
`else
  always_comb begin
    if (!u_gate.enable_latched) begin
      assume (!row_valid && !reset);
    end
  end
`endif

  // related states: equal control, data equal where a stage holds a tile
  logic [13:0] stage;
  logic        column1, column2, column3, row1, row2, row3;
  logic        related;

  assign stage = u_original.stage;
  assign column1 = |stage[4:1];
  assign column2 = |stage[5:2];
  assign column3 = |stage[6:3];
  assign row1 = |stage[11:8];
  assign row2 = |stage[12:9];
  assign row3 = |stage[13:10];

  assign related = u_original.stage[13:1] == u_mutant.stage[13:1]
                   && u_original.emit_active == u_mutant.emit_active && coef_valid[0] == coef_valid[1]
                   && u_original.tile_rows == u_mutant.tile_rows
                   && u_original.meta_x_end == u_mutant.meta_x_end && u_original.meta_x_id == u_mutant.meta_x_id
                   && u_original.meta_t_end == u_mutant.meta_t_end && u_original.meta_t_id == u_mutant.meta_t_id
                   && u_original.meta_c_end == u_mutant.meta_c_end && u_original.meta_c_id == u_mutant.meta_c_id
                   && u_original.transposed == u_mutant.transposed
                   && u_original.coefficients == u_mutant.coefficients
                   && (!u_original.emit_active || u_original.emit_index == u_mutant.emit_index)
                   && (!coef_valid[0] || (coef[0] == coef[1] && coef_scan[0] == coef_scan[1]
                                          && coef_cand_end[0] == coef_cand_end[1] && coef_cand_id[0] == coef_cand_id[1]))
                   && (!column1 || (u_original.u_column.sum_q == u_mutant.u_column.sum_q
                                    && u_original.u_column.difference_q == u_mutant.u_column.difference_q
                                    && u_original.u_column.odd0_q == u_mutant.u_column.odd0_q
                                    && u_original.u_column.odd1_q == u_mutant.u_column.odd1_q))
                   && (!column2 || (u_original.u_column.once == u_mutant.u_column.once
                                    && u_original.u_column.thrice == u_mutant.u_column.thrice
                                    && u_original.u_column.five_times == u_mutant.u_column.five_times))
                   && (!column3 || (u_original.u_column.sum_high == u_mutant.u_column.sum_high
                                    && u_original.u_column.sum_low == u_mutant.u_column.sum_low
                                    && u_original.u_column.difference_high == u_mutant.u_column.difference_high
                                    && u_original.u_column.difference_low == u_mutant.u_column.difference_low
                                    && u_original.u_column.odd0_3135 == u_mutant.u_column.odd0_3135
                                    && u_original.u_column.odd0_7568 == u_mutant.u_column.odd0_7568
                                    && u_original.u_column.odd1_3135 == u_mutant.u_column.odd1_3135
                                    && u_original.u_column.odd1_7568 == u_mutant.u_column.odd1_7568))
                   && (!row1 || (u_original.u_row.sum_q == u_mutant.u_row.sum_q
                                 && u_original.u_row.difference_q == u_mutant.u_row.difference_q
                                 && u_original.u_row.odd0_q == u_mutant.u_row.odd0_q
                                 && u_original.u_row.odd1_q == u_mutant.u_row.odd1_q))
                   && (!row2 || (u_original.u_row.once == u_mutant.u_row.once
                                 && u_original.u_row.thrice == u_mutant.u_row.thrice
                                 && u_original.u_row.five_times == u_mutant.u_row.five_times))
                   && (!row3 || (u_original.u_row.sum_high == u_mutant.u_row.sum_high
                                 && u_original.u_row.sum_low == u_mutant.u_row.sum_low
                                 && u_original.u_row.difference_high == u_mutant.u_row.difference_high
                                 && u_original.u_row.difference_low == u_mutant.u_row.difference_low
                                 && u_original.u_row.odd0_3135 == u_mutant.u_row.odd0_3135
                                 && u_original.u_row.odd0_7568 == u_mutant.u_row.odd0_7568
                                 && u_original.u_row.odd1_3135 == u_mutant.u_row.odd1_3135
                                 && u_original.u_row.odd1_7568 == u_mutant.u_row.odd1_7568));

  // start related, then stay related; the coefficient outputs are part of the relation
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (related);
    end else begin
      assert (related);
    end
  end

endmodule

module lane9_quantizer_miter #(
  parameter int LANE = 0,
  parameter int PART = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 enable,
  input  logic                 coef_valid,
  input  logic [1:0][1:0][17:0] coef,
  input  logic [1:0][3:0]      coef_scan,
  input  logic [1:0]           coef_cand_end,
  input  logic [1:0][1:0]      coef_cand_id,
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

  // a copy of the quantizer whose registers all take the gate enable, as the gated clock does
  quantizer_gated u_original (
    .clk, .clock_enable (enable), .reset, .coef_valid, .coef (coef[0]), .coef_scan (coef_scan[0]),
    .coef_cand_end (coef_cand_end[0]), .coef_cand_id (coef_cand_id[0]),
    .dc_q, .dc_quant, .dc_round, .ac_q, .ac_quant, .ac_round,
    .level_valid (level_valid[0]), .level (level[0]), .level_negative (level_negative[0]),
    .level_pair (level_pair[0]), .level_cand_end (level_cand_end[0]), .level_cand_id (level_cand_id[0]),
    .distortion_valid (distortion_valid[0]), .distortion_sum (distortion_sum[0])
  );

  quantizer u_mutant (
    .clk, .reset, .coef_valid, .coef (coef[1]), .coef_scan (coef_scan[1]),
    .coef_cand_end (coef_cand_end[1]), .coef_cand_id (coef_cand_id[1]),
    .dc_q, .dc_quant, .dc_round, .ac_q, .ac_quant, .ac_round,
    .level_valid (level_valid[1]), .level (level[1]), .level_negative (level_negative[1]),
    .level_pair (level_pair[1]), .level_cand_end (level_cand_end[1]), .level_cand_id (level_cand_id[1]),
    .distortion_valid (distortion_valid[1]), .distortion_sum (distortion_sum[1])
  );

  // the transform's copies agree where a coefficient pair is valid
  always_comb begin
    if (coef_valid) begin
      assume (coef[0] == coef[1] && coef_scan[0] == coef_scan[1] && coef_cand_end[0] == coef_cand_end[1]
              && coef_cand_id[0] == coef_cand_id[1]);
    end
  end

  logic drained;

  assign drained = u_original.valid == '0 && !distortion_valid[0];

  always_comb begin
    if (!enable) begin
      assume (drained && !coef_valid && !reset);
    end
  end

  // related states
  logic [10:1] valid;
  logic [1:0]  front_related;
  logic [1:0]  back_related;

  assign valid = u_original.valid;

  for (genvar i = 0; i < 2; i++) begin : g_related
    assign front_related[i] =
      (!valid[1] || (u_original.g_lane[i].magnitude1 == u_mutant.g_lane[i].magnitude1
                     && u_original.g_lane[i].biased1 == u_mutant.g_lane[i].biased1
                     && u_original.g_lane[i].quant1 == u_mutant.g_lane[i].quant1
                     && u_original.g_lane[i].dc1 == u_mutant.g_lane[i].dc1))
      && (!valid[2] || (u_original.g_lane[i].product2 == u_mutant.g_lane[i].product2
                        && u_original.g_lane[i].magnitude2 == u_mutant.g_lane[i].magnitude2
                        && u_original.g_lane[i].dc2 == u_mutant.g_lane[i].dc2))
      && (!valid[3] || (u_original.g_lane[i].product_low3 == u_mutant.g_lane[i].product_low3
                        && u_original.g_lane[i].product_high3 == u_mutant.g_lane[i].product_high3
                        && u_original.g_lane[i].magnitude3 == u_mutant.g_lane[i].magnitude3
                        && u_original.g_lane[i].dc3 == u_mutant.g_lane[i].dc3))
      && (!valid[4] || (u_original.level_q[i] == u_mutant.level_q[i]
                        && u_original.g_lane[i].q4 == u_mutant.g_lane[i].q4
                        && u_original.g_lane[i].magnitude4 == u_mutant.g_lane[i].magnitude4));
    assign back_related[i] =
      (!valid[5] || (u_original.g_lane[i].dequant5 == u_mutant.g_lane[i].dequant5
                     && u_original.g_lane[i].magnitude5 == u_mutant.g_lane[i].magnitude5))
      && (!valid[6] || (u_original.g_lane[i].dequant_low6 == u_mutant.g_lane[i].dequant_low6
                        && u_original.g_lane[i].dequant_high6 == u_mutant.g_lane[i].dequant_high6
                        && u_original.g_lane[i].magnitude6 == u_mutant.g_lane[i].magnitude6))
      && (!valid[7] || u_original.g_lane[i].error7 == u_mutant.g_lane[i].error7)
      && (!valid[8] || (u_original.g_lane[i].square_low8 == u_mutant.g_lane[i].square_low8
                        && u_original.g_lane[i].square_high8 == u_mutant.g_lane[i].square_high8))
      && (!valid[9] || u_original.square[i] == u_mutant.square[i]);
  end

  logic [10:1] stage_related;

  for (genvar k = 1; k <= 10; k++) begin : g_stage
    if (k <= 4) begin : g_front
      assign stage_related[k] = !valid[k] || (u_original.cand_end[k] == u_mutant.cand_end[k]
                                              && u_original.cand_id[k] == u_mutant.cand_id[k]
                                              && u_original.scan[k] == u_mutant.scan[k]
                                              && u_original.negative[k] == u_mutant.negative[k]);
    end else begin : g_back
      assign stage_related[k] = !valid[k] || u_original.cand_end[k] == u_mutant.cand_end[k];
    end
  end

  logic control_related;
  logic sum_related;

  assign control_related = u_original.valid == u_mutant.valid && u_original.fresh == u_mutant.fresh
                           && distortion_valid[0] == distortion_valid[1] && (&stage_related);
  assign sum_related = ((u_original.fresh && !distortion_valid[0]) || distortion_sum[0] == distortion_sum[1])
                       && (!valid[10] || u_original.square_sum == u_mutant.square_sum);

  // proved in parts, each part assuming only the relations proved by the parts before it: the control, the
  // front half of each lane (to the level), the back half (to the square), then the sums
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (control_related && (&front_related) && (&back_related) && sum_related);
    end else if (PART == 0) begin
      assert (control_related && front_related[LANE]);
      assert (level_valid[0] == level_valid[1]);
      if (level_valid[0]) begin
        assert (level[0][LANE] == level[1][LANE] && level_negative[0] == level_negative[1]
                && level_pair[0] == level_pair[1] && level_cand_end[0] == level_cand_end[1]
                && level_cand_id[0] == level_cand_id[1]);
      end
    end else if (PART == 1) begin
      assume (control_related && front_related[LANE]);
      assert (back_related[LANE]);
    end else begin
      assume (control_related && (&front_related) && (&back_related));
      assert (sum_related);
      assert (distortion_valid[0] == distortion_valid[1]);
      if (distortion_valid[0]) begin
        assert (distortion_sum[0] == distortion_sum[1]);
      end
    end
  end

endmodule

module lane9_pricer_miter (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 enable,
  input  logic                 level_valid,
  input  logic [1:0][1:0][17:0] level,
  input  logic [1:0]           level_negative,
  input  logic [1:0][2:0]      level_pair,
  input  logic [1:0]           level_cand_end,
  input  logic [1:0][1:0]      level_cand_id,
  input  logic [3:0][1:0]      qctx,
  input  logic [63:0]          cost_data0,
  input  logic [63:0]          cost_data1,
  input  logic [47:0][15:0]    range_cost,
  input  logic [15:0][15:0]    eob_cost,
  input  logic [1:0][15:0]     skip_cost,
  input  logic [1:0][15:0]     dcsign_cost
);

  logic        pipe_clk;
  logic        cost_enable0[2];
  logic [7:0]  cost_address0[2];
  logic        cost_enable1[2];
  logic [7:0]  cost_address1[2];
  logic        rate_valid[2];
  logic [21:0] rate[2];
  logic [1:0]  rate_cand_id[2];

  clock_gate u_gate (.clk, .enable, .test_enable (1'b0), .gated_clk (pipe_clk));

  // one table read serves both copies, because both read the same word at the same edge
  pricer u_original (
    .clk (pipe_clk), .reset, .level_valid, .level (level[0]), .level_negative (level_negative[0]),
    .level_pair (level_pair[0]), .level_cand_end (level_cand_end[0]), .level_cand_id (level_cand_id[0]),
    .qctx, .cost_enable0 (cost_enable0[0]), .cost_address0 (cost_address0[0]),
    .cost_enable1 (cost_enable1[0]), .cost_address1 (cost_address1[0]), .cost_data0, .cost_data1,
    .range_cost, .eob_cost, .skip_cost, .dcsign_cost,
    .rate_valid (rate_valid[0]), .rate (rate[0]), .rate_cand_id (rate_cand_id[0])
  );

  pricer u_mutant (
    .clk, .reset, .level_valid, .level (level[1]), .level_negative (level_negative[1]),
    .level_pair (level_pair[1]), .level_cand_end (level_cand_end[1]), .level_cand_id (level_cand_id[1]),
    .qctx, .cost_enable0 (cost_enable0[1]), .cost_address0 (cost_address0[1]),
    .cost_enable1 (cost_enable1[1]), .cost_address1 (cost_address1[1]), .cost_data0, .cost_data1,
    .range_cost, .eob_cost, .skip_cost, .dcsign_cost,
    .rate_valid (rate_valid[1]), .rate (rate[1]), .rate_cand_id (rate_cand_id[1])
  );

  // the quantizer's copies agree where a level pair is valid
  always_comb begin
    if (level_valid) begin
      assume (level[0] == level[1] && level_negative[0] == level_negative[1] && level_pair[0] == level_pair[1]
              && level_cand_end[0] == level_cand_end[1] && level_cand_id[0] == level_cand_id[1]);
    end
  end

  logic drained;

  assign drained = !u_original.valid1 && !u_original.valid2 && !u_original.valid3 && !u_original.valid4
                   && !u_original.valid5 && !u_original.valid6 && !rate_valid[0]
                   && !cost_enable0[0] && !cost_enable1[0];

  always_comb begin
    if (!u_gate.enable_latched) begin
      assume (drained && !level_valid && !reset);
    end
  end

  logic related;

  assign related = (!cost_enable0[0] || u_original.valid1) && (!cost_enable1[0] || u_original.valid1)
`include "pricer_lane9.svh"
    ;

  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (related);
    end else begin
      assert (related);
      assert (cost_enable0[0] == cost_enable0[1] && cost_enable1[0] == cost_enable1[1]);
      assert (!cost_enable0[0] || cost_address0[0] == cost_address0[1]);
      assert (!cost_enable1[0] || cost_address1[0] == cost_address1[1]);
      assert (rate_valid[0] == rate_valid[1]);
      if (rate_valid[0]) begin
        assert (rate[0] == rate[1] && rate_cand_id[0] == rate_cand_id[1]);
      end
    end
  end

endmodule

// a latch-based clock gate, as the library cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule

// the residual buffer and cost tables on the free clock, parked: an extra edge changes no state that is read
module lane9_hold_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         resid_valid,
  input  logic         resid_last,
  input  logic [21:0]  resid,
  input  logic [1:0]   cand_id,
  input  logic [1:0]   width_code,
  input  logic         write_valid,
  input  logic [8:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic         read_enable0,
  input  logic [7:0]   read_address0,
  input  logic         read_enable1,
  input  logic [7:0]   read_address1
);

  logic              row_valid;
  logic [1:0]        row_index;
  logic [43:0]       row_data;
  logic              row_cand_end;
  logic [1:0]        row_cand_id;
  logic [63:0]       read_data0;
  logic [63:0]       read_data1;
  logic [47:0][15:0] range_cost;
  logic [15:0][15:0] eob_cost;
  logic [1:0][15:0]  skip_cost;
  logic [1:0][15:0]  dcsign_cost;

  resid_buf u_resid_buf (
    .clk, .reset, .resid_valid, .resid_last, .resid, .cand_id, .width_code,
    .row_valid, .row_index, .row_data, .row_cand_end, .row_cand_id
  );

  cost_tables u_cost_tables (
    .clk, .scan_en (1'b0), .write_valid, .write_address, .write_data, .read_enable0, .read_address0, .read_data0,
    .read_enable1, .read_address1, .read_data1, .range_cost, .eob_cost, .skip_cost, .dcsign_cost
  );

  // inputs of a parked lane, and the buffer with no strip left to read
  logic drained;

  assign drained = !u_resid_buf.active && u_resid_buf.ready_strip == u_resid_buf.read_strip
                   && !u_resid_buf.read_valid_d && !row_valid;

  always_comb begin
    assume (!reset && !resid_valid && !write_valid && !read_enable0 && !read_enable1);
`ifndef BUSY_GATE
    assume (drained);
`endif
  end

  // the SRAM and table gates make derived clocks, so the model steps on a global clock and clk must
  // toggle on every step, or induction finds paths on which clk stands still
  clock_toggles u_toggles (.clk);

  // every register keeps its value, but for the read stage registers, which are loaded again before use
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!start) begin
      assert (u_resid_buf.column == $past(u_resid_buf.column) && u_resid_buf.row == $past(u_resid_buf.row)
              && u_resid_buf.write_strip == $past(u_resid_buf.write_strip)
              && u_resid_buf.last_row_started == $past(u_resid_buf.last_row_started)
              && u_resid_buf.assembly == $past(u_resid_buf.assembly)
              && u_resid_buf.meta_id == $past(u_resid_buf.meta_id) && u_resid_buf.meta_width == $past(u_resid_buf.meta_width)
              && u_resid_buf.meta_last == $past(u_resid_buf.meta_last)
              && u_resid_buf.active == $past(u_resid_buf.active) && u_resid_buf.phase == $past(u_resid_buf.phase)
              && u_resid_buf.tile == $past(u_resid_buf.tile) && u_resid_buf.read_strip == $past(u_resid_buf.read_strip)
              && u_resid_buf.read_valid_d == $past(u_resid_buf.read_valid_d) && row_valid == $past(row_valid)
              && row_index == $past(row_index) && row_data == $past(row_data)
              && row_cand_end == $past(row_cand_end) && row_cand_id == $past(row_cand_id));
      assert (u_resid_buf.read_data0 == $past(u_resid_buf.read_data0)
              && u_resid_buf.read_data1 == $past(u_resid_buf.read_data1));
      assert (range_cost == $past(range_cost) && eob_cost == $past(eob_cost) && skip_cost == $past(skip_cost)
              && dcsign_cost == $past(dcsign_cost));
      assert (u_cost_tables.macro_data0 == $past(u_cost_tables.macro_data0)
              && u_cost_tables.macro_data1 == $past(u_cost_tables.macro_data1));
    end
  end

  // no macro is written or read, so their words keep their values
  always_comb begin
    assert (!u_resid_buf.write_enable && !u_resid_buf.read_enable);
    assert (!u_cost_tables.base_write && !(u_cost_tables.base_write | read_enable0)
            && !(u_cost_tables.base_write | read_enable1));
  end

endmodule
