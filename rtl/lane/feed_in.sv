module feed_in #(
  parameter int COEFFS_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            feed_valid,
  input  logic                            feed_header,
  input  logic                            feed_last,
  input  logic [44:0]                     feed_data,
  output logic                            beat_valid,
  output logic                            cand_start,
  output logic                            resid_valid,
  output logic                            resid_last,
  output logic [11*COEFFS_PER_CYCLE-1:0]  resid,
  output logic [1:0]                      cand_id,
  output logic [1:0]                      width_code,
  output logic [3:0][7:0]                 tag,
  output logic [3:0][1:0]                 qctx,
  output logic [3:0][14:0]                dc_q,
  output logic [3:0][15:0]                dc_quant,
  output logic [3:0][12:0]                dc_round,
  output logic [3:0][14:0]                ac_q,
  output logic [3:0][15:0]                ac_quant,
  output logic [3:0][12:0]                ac_round
);

  logic        valid_q;
  logic        header_q;
  logic        last_q;
  logic [44:0] data_q;
  logic        second_header;
  logic        header0;
  logic        header1;
  logic [1:0]  next_id;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= feed_valid;
    end
  end

  // the beat registers are clocked only for a valid beat
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    header_q <= feed_header;
    last_q <= feed_last;
    data_q <= feed_data;
  end

  assign beat_valid = valid_q;

  // header beats
  assign header0 = valid_q & header_q & ~second_header;
  assign header1 = valid_q & header_q & second_header;
  assign next_id = cand_id + 2'd1;
  assign cand_start = header0;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_header <= 1'b0;
      cand_id <= 2'd3;
    end else begin
      if (valid_q & header_q) begin
        second_header <= ~second_header;
      end
      if (header0) begin
        cand_id <= next_id;
      end
    end
  end

  // candidate parameters, each slot clocked only by its own header beat
  logic width_clk;

  clock_gate u_width_gate (
    .clk         (clk),
    .enable      (header0),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  always_ff @(posedge width_clk) begin
    width_code <= data_q[9:8];
  end

  for (genvar i = 0; i < 4; i++) begin : slot
    logic        dc_clk;
    logic        ac_clk;
    logic [7:0]  tag_stored;
    logic [1:0]  qctx_stored;
    logic [14:0] dc_q_stored;
    logic [15:0] dc_quant_stored;
    logic [12:0] dc_round_stored;
    logic [14:0] ac_q_stored;
    logic [15:0] ac_quant_stored;
    logic [12:0] ac_round_stored;

    clock_gate u_dc_gate (
      .clk         (clk),
      .enable      (header0 & (next_id == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (dc_clk)
    );

    clock_gate u_ac_gate (
      .clk         (clk),
      .enable      (header1 & (cand_id == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (ac_clk)
    );

    always_ff @(posedge dc_clk) begin
      tag_stored <= data_q[7:0];
      qctx_stored <= data_q[13:12];
      dc_q_stored <= data_q[28:14];
      dc_quant_stored <= data_q[44:29];
      dc_round_stored <= 13'(({1'b0, data_q[28:14]} + {data_q[28:14], 1'b0}) >> 3);
    end

    always_ff @(posedge ac_clk) begin
      ac_q_stored <= data_q[14:0];
      ac_quant_stored <= data_q[30:15];
      ac_round_stored <= 13'(({1'b0, data_q[14:0]} + {data_q[14:0], 1'b0}) >> 3);
    end

    assign tag[i] = tag_stored;
    assign qctx[i] = qctx_stored;
    assign dc_q[i] = dc_q_stored;
    assign dc_quant[i] = dc_quant_stored;
    assign dc_round[i] = dc_round_stored;
    assign ac_q[i] = ac_q_stored;
    assign ac_quant[i] = ac_quant_stored;
    assign ac_round[i] = ac_round_stored;
  end

  // residuals
  always_ff @(posedge clk) begin
    if (reset) begin
      resid_valid <= 1'b0;
    end else begin
      resid_valid <= valid_q & ~header_q;
    end
  end

  // residuals are clocked only behind a valid beat
  logic resid_clk;

  clock_gate u_resid_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (resid_clk)
  );

  always_ff @(posedge resid_clk) begin
    resid_last <= last_q;
    for (int i = 0; i < COEFFS_PER_CYCLE; i++) begin
      resid[11*i +: 11] <= {1'b0, data_q[10*i +: 10]} - {1'b0, data_q[20 + 10*i +: 10]};
    end
  end

endmodule
