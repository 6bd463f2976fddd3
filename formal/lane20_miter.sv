module lane20_miter #(
  parameter int OFFSET = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         feed_valid,
  input  logic         feed_header,
  input  logic         feed_last,
  input  logic [44:0]  feed_data
);

  logic             beat_valid[2];
  logic             cand_start[2];
  logic             resid_valid[2];
  logic             resid_last[2];
  logic [21:0]      resid[2];
  logic [1:0]       cand_id[2];
  logic [1:0]       width_code[2];
  logic [3:0][7:0]  tag[2];
  logic [3:0][1:0]  qctx[2];
  logic [3:0][14:0] dc_q[2];
  logic [3:0][15:0] dc_quant[2];
  logic [3:0][12:0] dc_round[2];
  logic [3:0][14:0] ac_q[2];
  logic [3:0][15:0] ac_quant[2];
  logic [3:0][12:0] ac_round[2];

  feed_in u_original (
    .clk, .reset, .scan_en, .feed_valid, .feed_header, .feed_last, .feed_data,
    .beat_valid (beat_valid[0]), .cand_start (cand_start[0]), .resid_valid (resid_valid[0]),
    .resid_last (resid_last[0]), .resid (resid[0]), .cand_id (cand_id[0]), .width_code (width_code[0]),
    .tag (tag[0]), .qctx (qctx[0]), .dc_q (dc_q[0]), .dc_quant (dc_quant[0]), .dc_round (dc_round[0]),
    .ac_q (ac_q[0]), .ac_quant (ac_quant[0]), .ac_round (ac_round[0])
  );

  feed_in_mutant u_mutant (
    .clk, .reset, .scan_en, .feed_valid, .feed_header, .feed_last, .feed_data,
    .beat_valid (beat_valid[1]), .cand_start (cand_start[1]), .resid_valid (resid_valid[1]),
    .resid_last (resid_last[1]), .resid (resid[1]), .cand_id (cand_id[1]), .width_code (width_code[1]),
    .tag (tag[1]), .qctx (qctx[1]), .dc_q (dc_q[1]), .dc_quant (dc_quant[1]), .dc_round (dc_round[1]),
    .ac_q (ac_q[1]), .ac_quant (ac_quant[1]), .ac_round (ac_round[1])
  );

  // the mutant holds every candidate in the slot two above the original's
  logic related;
  logic slots_related;
  logic gates_related;
  logic [3:0] slot_related;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    localparam int M = (k + OFFSET) % 4;

    assign slot_related[k] = tag[1][M] == tag[0][k] && qctx[1][M] == qctx[0][k]
                             && dc_q[1][M] == dc_q[0][k] && dc_quant[1][M] == dc_quant[0][k]
                             && dc_round[1][M] == dc_round[0][k] && ac_q[1][M] == ac_q[0][k]
                             && ac_quant[1][M] == ac_quant[0][k] && ac_round[1][M] == ac_round[0][k]
                             && u_mutant.slot[M].u_dc_gate.enable_latched == u_original.slot[k].u_dc_gate.enable_latched
                             && u_mutant.slot[M].u_ac_gate.enable_latched == u_original.slot[k].u_ac_gate.enable_latched;
  end

  assign slots_related = &slot_related;

  assign gates_related = u_mutant.u_beat_gate.enable_latched == u_original.u_beat_gate.enable_latched
                         && u_mutant.u_width_gate.enable_latched == u_original.u_width_gate.enable_latched
                         && u_mutant.u_resid_gate.enable_latched == u_original.u_resid_gate.enable_latched;

  assign related = slots_related && gates_related && cand_id[1] == 2'(cand_id[0] + OFFSET)
                   && beat_valid[1] == beat_valid[0] && cand_start[1] == cand_start[0]
                   && resid_valid[1] == resid_valid[0] && resid_last[1] == resid_last[0] && resid[1] == resid[0]
                   && width_code[1] == width_code[0]
                   && u_mutant.header_q == u_original.header_q && u_mutant.last_q == u_original.last_q
                   && u_mutant.data_q == u_original.data_q && u_mutant.second_header == u_original.second_header;

  // start in related states, then stay related whatever the inputs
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
