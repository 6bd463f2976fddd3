module top108_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [7:0] qindex
);

  logic        done[2];
  logic [14:0] dc_q[2];
  logic [14:0] ac_q[2];
  logic [15:0] dc_quant[2];
  logic [15:0] ac_quant[2];
  logic [1:0]  qctx[2];

  quant_params u_original (
    .clk, .rst_n, .scan_en, .start, .qindex,
    .done (done[0]), .dc_q (dc_q[0]), .ac_q (ac_q[0]), .dc_quant (dc_quant[0]), .ac_quant (ac_quant[0]),
    .qctx (qctx[0])
  );

  quant_params_mutant u_mutant (
    .clk, .rst_n, .scan_en, .start, .qindex,
    .done (done[1]), .dc_q (dc_q[1]), .ac_q (ac_q[1]), .dc_quant (dc_quant[1]), .ac_quant (ac_quant[1]),
    .qctx (qctx[1])
  );

  `include "ac_table.svh"

  // both copies start in the same arbitrary state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_original.qindex_held == u_mutant.qindex_held && u_original.lookup == u_mutant.lookup
              && u_original.busy == u_mutant.busy && u_original.count == u_mutant.count && done[0] == done[1]
              && dc_q[0] == dc_q[1] && ac_q[0] == ac_q[1] && qctx[0] == qctx[1]
              && u_original.dc_remainder == u_mutant.dc_remainder
              && u_original.ac_remainder == u_mutant.ac_remainder
              && dc_quant[0] == dc_quant[1] && ac_quant[0] == ac_quant[1]);
    end
  end

  // reset rule: a reset comes first
  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b1;
    end
  end

  always_comb begin
    if (!seen) begin
      assume (!rst_n);
    end
  end

  // read window: dispatch copies the values only while next_quant is set, which needs a done since the
  // last reset; the window is kept open across later starts, so it holds every such read
  logic window = 1'b0;

  always_ff @(posedge clk) begin
`ifndef KEEP_WINDOW
    if (!rst_n) begin
      window <= 1'b0;
    end else
`endif
    if (done[0] && seen && rst_n) begin
      window <= 1'b1;
    end
  end

  // outputs
  always_comb begin
    if (seen) begin
      assert (done[0] == done[1] && dc_q[0] == dc_q[1] && dc_quant[0] == dc_quant[1] && qctx[0] == qctx[1]);
      if (window) begin
        assert (ac_q[0] == ac_q[1] && ac_quant[0] == ac_quant[1]);
      end
    end
  end

`ifndef KEEP_WINDOW
  // invariants for the induction: from a lookup edge on, the divider state agrees
  always_comb begin
    assert (u_original.qindex_held == u_mutant.qindex_held && u_original.lookup == u_mutant.lookup
            && u_original.busy == u_mutant.busy && u_original.count == u_mutant.count
            && u_original.dc_remainder == u_mutant.dc_remainder);
    if (seen) begin
      if (u_original.busy || done[0] || window) begin
        assert (ac_q[0] == ac_q[1] && u_original.ac_remainder == u_mutant.ac_remainder);
        assert (u_original.lookup || ac_q[0] == {2'b00, AC_QLOOKUP[u_original.qindex_held]});
      end
      if (u_original.busy) begin
        assert (((ac_quant[0] ^ ac_quant[1]) & ((16'd1 << u_original.count) - 16'd1)) == 16'd0);
      end
      if (done[0] || window) begin
        assert (ac_quant[0] == ac_quant[1]);
      end
    end
  end
`endif

endmodule

// clock gate as an enable latch and an and gate, which formalff -declockgate turns into register enables
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gated_clk = clk & open;

endmodule
