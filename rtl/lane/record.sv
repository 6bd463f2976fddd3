module record (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              rate_valid,
  input  logic [21:0]       rate,
  input  logic [1:0]        rate_cand_id,
  input  logic              distortion_valid,
  input  logic [38:0]       distortion_sum,
  input  logic [3:0][7:0]   tag,
  output logic              rec_valid,
  output logic [55:0]       rec_data
);

  logic [25:0] distortion;

  // fixed shift and saturation
  assign distortion = (|distortion_sum[38:34]) ? 26'h3ffffff : 26'(distortion_sum >> 8);

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= rate_valid;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rate_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rec_data <= {tag[rate_cand_id], rate, distortion};
  end

endmodule
