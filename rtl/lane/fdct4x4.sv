module fdct4x4 #(
  parameter int COEFFS_PER_CYCLE = 2
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  reset,
  input  logic                                  row_valid,
  input  logic [1:0]                            row_index,
  input  logic [43:0]                           row_data,
  input  logic                                  row_cand_end,
  input  logic [1:0]                            row_cand_id,
  output logic                                  coef_valid,
  output logic [COEFFS_PER_CYCLE-1:0][17:0]     coef,
  output logic [3:0]                            coef_scan,
  output logic                                  coef_cand_end,
  output logic [1:0]                            coef_cand_id
);

  localparam int GROUPS = 16 / COEFFS_PER_CYCLE;
  localparam int INDEX_BITS = $clog2(GROUPS);

  // position of each scan index
  localparam logic [15:0][3:0] SCAN = {4'd15, 4'd14, 4'd11, 4'd7, 4'd10, 4'd13, 4'd12, 4'd9,
                                       4'd6, 4'd3, 4'd2, 4'd5, 4'd8, 4'd4, 4'd1, 4'd0};

  logic [13:0]                  stage;
  logic [2:0][3:0][10:0]        tile_rows;
  logic [3:0][10:0]             column_in;
  logic signed [12:0]           column_x [4];
  logic signed [14:0]           column_y [4];
  logic [3:0][3:0][14:0]        transposed;
  logic [3:0][14:0]             row_in;
  logic signed [17:0]           row_y [4];
  logic [3:0][3:0][17:0]        coefficients;
  logic [15:0][17:0]            by_position;
  logic                         meta_x_end;
  logic [1:0]                   meta_x_id;
  logic                         meta_t_end;
  logic [1:0]                   meta_t_id;
  logic                         meta_c_end;
  logic [1:0]                   meta_c_id;
  logic                         emit_active;
  logic [INDEX_BITS-1:0]        emit_index;
  logic                         emitting;
  logic [INDEX_BITS-1:0]        index_now;
  logic [3:0]                   scan_now;

  // tile schedule
  assign stage[0] = row_valid & (row_index == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage[13:1] <= '0;
    end else begin
      stage[13:1] <= stage[12:0];
    end
  end

  // each stored row, each column of the transposed tile and each row of coefficients is clocked
  // only on the cycle that loads it
  for (genvar k = 0; k < 3; k++) begin : g_tile_row
    logic row_clk;
    logic [3:0][10:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_valid & (row_index == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= row_data;
    end

    assign tile_rows[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      meta_x_end <= row_cand_end;
      meta_x_id <= row_cand_id;
    end
    if (stage[5]) begin
      meta_t_end <= meta_x_end;
      meta_t_id <= meta_x_id;
    end
    if (stage[11]) begin
      meta_c_end <= meta_t_end;
      meta_c_id <= meta_t_id;
    end
  end

  // column pass
  always_comb begin
    column_in = '0;
    for (int j = 0; j < 4; j++) begin
      if (stage[j]) begin
        column_in = {row_data[11*j +: 11], tile_rows[2][j], tile_rows[1][j], tile_rows[0][j]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      column_x[i] = {column_in[i], 2'b00};
    end
  end

  dct4 #(.IN_WIDTH(13), .OUT_WIDTH(15)) u_column (
    .clk (clk),
    .x0  (column_x[0]),
    .x1  (column_x[1]),
    .x2  (column_x[2]),
    .x3  (column_x[3]),
    .y0  (column_y[0]),
    .y1  (column_y[1]),
    .y2  (column_y[2]),
    .y3  (column_y[3])
  );

  for (genvar j = 0; j < 4; j++) begin : g_column
    logic column_clk;
    logic [3:0][14:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage[3 + j]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      for (int u = 0; u < 4; u++) begin
        stored[u] <= column_y[u];
      end
    end

    for (genvar u = 0; u < 4; u++) begin : g_entry
      assign transposed[u][j] = stored[u];
    end
  end

  // row pass, bottom row first
  always_comb begin
    row_in = '0;
    for (int m = 0; m < 4; m++) begin
      if (stage[7 + m]) begin
        row_in = transposed[3 - m];
      end
    end
  end

  dct4 #(.IN_WIDTH(15), .OUT_WIDTH(18)) u_row (
    .clk (clk),
    .x0  (row_in[0]),
    .x1  (row_in[1]),
    .x2  (row_in[2]),
    .x3  (row_in[3]),
    .y0  (row_y[0]),
    .y1  (row_y[1]),
    .y2  (row_y[2]),
    .y3  (row_y[3])
  );

  for (genvar m = 0; m < 4; m++) begin : g_coefficient_row
    logic coefficient_clk;
    logic [3:0][17:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage[10 + m]),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      for (int v = 0; v < 4; v++) begin
        stored[v] <= row_y[v];
      end
    end

    assign coefficients[3 - m] = stored;
  end

  // reverse scan emission
  assign emitting = stage[12] | emit_active;
  assign index_now = stage[12] ? '0 : emit_index;
  assign scan_now = 4'(15 - COEFFS_PER_CYCLE * index_now);
  assign by_position = coefficients;

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_active <= 1'b0;
      emit_index <= '0;
      coef_valid <= 1'b0;
    end else begin
      emit_active <= emitting & (index_now != INDEX_BITS'(GROUPS - 1));
      emit_index <= index_now + 1'b1;
      coef_valid <= emitting;
    end
  end

  always_ff @(posedge clk) begin
    coef_scan <= scan_now;
    coef_cand_end <= meta_c_end & (index_now == INDEX_BITS'(GROUPS - 1));
    coef_cand_id <= meta_c_id;
    for (int i = 0; i < COEFFS_PER_CYCLE; i++) begin
      coef[i] <= by_position[SCAN[scan_now - 4'(i)]];
    end
  end

endmodule
