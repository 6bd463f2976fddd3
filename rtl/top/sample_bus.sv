module sample_bus #(
  parameter int COEFFS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   token_kind,
  input  logic         token_last,
  input  logic         token_read,
  input  logic [2:0]   token_select,
  input  logic [4:0]   token_row,
  input  logic [4:0]   token_col,
  input  logic [71:0]  header_shared,
  input  logic [71:0]  header_candidates,
  input  logic [319:0] read_data,
  output logic [7:0]   bus_kind,
  output logic [3:0]   bus_last,
  output logic [19:0]  bus_row,
  output logic [19:0]  bus_col,
  output logic [319:0] bus_data
);

  localparam int BITS = COEFFS_PER_CYCLE * 10;
  localparam logic [1:0] HEADER0 = 2'd1;
  localparam logic [1:0] HEADER1 = 2'd2;
  localparam logic [1:0] IDLE = 2'd0;

  // token delay to the SRAM output
  logic [1:0] kind [3];
  logic       last [3];
  logic       read [3];
  logic [2:0] select [3];
  logic [4:0] row [3];
  logic [4:0] col [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        kind[i] <= 2'd0;
        read[i] <= 1'b0;
      end
    end else begin
      kind[0] <= token_kind;
      read[0] <= token_read;
      for (int i = 1; i < 3; i++) begin
        kind[i] <= kind[i-1];
        read[i] <= read[i-1];
      end
    end
  end

  // a stage's data is clocked while any beat is in the stages, so each beat keeps its own data
  logic token_enable;
  logic token_clk;

  assign token_enable = (token_kind != IDLE) | (kind[0] != IDLE) | (kind[1] != IDLE);

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_enable),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    last[0] <= token_last;
    select[0] <= token_select;
    row[0] <= token_row;
    col[0] <= token_col;
    for (int i = 1; i < 3; i++) begin
      last[i] <= last[i-1];
      select[i] <= select[i-1];
      row[i] <= row[i-1];
      col[i] <= col[i-1];
    end
  end

  // SRAM words, registered
  logic [79:0] word [4];

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read[1]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int f = 0; f < 4; f++) begin
      word[f] <= read_data[80*f +: 80];
    end
  end

  // samples of the beat, or a header
  logic [79:0] beat;

  always_comb begin
    beat = '0;
    if (kind[2] == HEADER0) begin
      beat = {8'd0, header_shared};
    end else if (kind[2] == HEADER1) begin
      beat = {8'd0, header_candidates};
    end else begin
      for (int f = 0; f < 4; f++) begin
        beat[20*f +: BITS] = word[f][BITS*select[2] +: BITS];
      end
    end
  end

  // one stage per lane column
  logic [1:0]  stage_kind [4];
  logic        stage_last [4];
  logic [4:0]  stage_row [4];
  logic [4:0]  stage_col [4];
  logic [79:0] stage_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        stage_kind[k] <= 2'd0;
      end
    end else begin
      stage_kind[0] <= kind[2];
      for (int k = 1; k < 4; k++) begin
        stage_kind[k] <= stage_kind[k-1];
      end
    end
  end

  logic stage_enable;
  logic stage_clk;

  assign stage_enable = (kind[2] != IDLE) | (stage_kind[0] != IDLE) | (stage_kind[1] != IDLE) |
                        (stage_kind[2] != IDLE);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_last[0] <= last[2];
    stage_row[0] <= row[2];
    stage_col[0] <= col[2];
    stage_data[0] <= beat;
    for (int k = 1; k < 4; k++) begin
      stage_last[k] <= stage_last[k-1];
      stage_row[k] <= stage_row[k-1];
      stage_col[k] <= stage_col[k-1];
      stage_data[k] <= stage_data[k-1];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : lane
    assign bus_kind[2*k +: 2] = stage_kind[k];
    assign bus_last[k] = stage_last[k];
    assign bus_row[5*k +: 5] = stage_row[k];
    assign bus_col[5*k +: 5] = stage_col[k];
    assign bus_data[80*k +: 80] = stage_data[k];
  end

  // with no beat in the stages, the stage gates stay closed
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (token_kind == IDLE) && (kind[0] == IDLE) && (kind[1] == IDLE) |-> !token_enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (kind[2] == IDLE) && (stage_kind[0] == IDLE) && (stage_kind[1] == IDLE) && (stage_kind[2] == IDLE) |-> !stage_enable);

endmodule
