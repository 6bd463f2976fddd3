module lane_feed #(
  parameter int COEFFS_PER_CYCLE = 2,
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [1:0]                     bus_kind,
  input  logic                           bus_last,
  input  logic [4:0]                     bus_row,
  input  logic [4:0]                     bus_col,
  input  logic [79:0]                    bus_data,
  output logic                           blend_valid,
  output logic [2:0]                     blend_type,
  output logic [1:0]                     blend_ii_mode,
  output logic [3:0]                     blend_index,
  output logic                           blend_flag,
  output logic [1:0]                     blend_width,
  output logic [1:0]                     blend_height,
  output logic [4:0]                     blend_row,
  output logic [4:0]                     blend_col,
  output logic [COEFFS_PER_CYCLE*10-1:0] blend_p0,
  output logic [COEFFS_PER_CYCLE*10-1:0] blend_p1,
  output logic [COEFFS_PER_CYCLE*10-1:0] blend_intra,
  input  logic                           blend_out_valid,
  input  logic [COEFFS_PER_CYCLE*10-1:0] blend_pred,
  output logic                           blend_enable,
  output logic                           feed_valid,
  output logic                           feed_header,
  output logic                           feed_last,
  output logic [44:0]                    feed_data
);

  localparam int BITS = COEFFS_PER_CYCLE * 10;
  localparam int DEPTH = 4;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEADER0 = 2'd1;
  localparam logic [1:0] HEADER1 = 2'd2;
  localparam logic [1:0] DATA = 2'd3;

  // group header and candidate of this lane
  logic [67:0] shared;
  logic        active;
  logic [17:0] candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (bus_kind == HEADER0) begin
      active <= bus_data[68 + LANE];
    end
  end

  logic shared_clk;
  logic candidate_clk;

  clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (bus_kind == HEADER0),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (bus_kind == HEADER1),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge shared_clk) begin
    shared <= bus_data[67:0];
  end

  always_ff @(posedge candidate_clk) begin
    candidate <= bus_data[18*LANE +: 18];
  end

  // blend inputs
  assign blend_valid = (bus_kind == DATA) & active;
  assign blend_type = candidate[10:8];
  assign blend_ii_mode = candidate[12:11];
  assign blend_index = candidate[16:13];
  assign blend_flag = candidate[17];
  assign blend_width = shared[1:0];
  assign blend_height = shared[3:2];
  assign blend_row = bus_row;
  assign blend_col = bus_col;
  assign blend_p0 = bus_data[20 +: BITS];
  assign blend_p1 = bus_data[40 +: BITS];
  assign blend_intra = bus_data[60 +: BITS];

  // beats wait for the blend
  logic            delay_valid [DEPTH];
  logic            delay_header [DEPTH];
  logic            delay_second [DEPTH];
  logic            delay_last [DEPTH];
  logic [BITS-1:0] delay_source [DEPTH];
  logic            entry_valid;

  assign entry_valid = (bus_kind == HEADER0) ? bus_data[68 + LANE] : (bus_kind != IDLE) & active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= entry_valid;
      for (int i = 1; i < DEPTH; i++) begin
        delay_valid[i] <= delay_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_header[0] <= bus_kind != DATA;
    delay_second[0] <= bus_kind == HEADER1;
    delay_last[0] <= bus_last;
    for (int i = 1; i < DEPTH; i++) begin
      delay_header[i] <= delay_header[i-1];
      delay_second[i] <= delay_second[i-1];
      delay_last[i] <= delay_last[i-1];
    end
  end

  // source samples are clocked while a data beat is in the delay stages
  logic source_enable;
  logic source_clk;

  always_comb begin
    source_enable = bus_kind == DATA;
    for (int i = 0; i < DEPTH - 1; i++) begin
      source_enable = source_enable | ~delay_header[i];
    end
  end

  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_enable),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    delay_source[0] <= bus_data[BITS-1:0];
    for (int i = 1; i < DEPTH; i++) begin
      delay_source[i] <= delay_source[i-1];
    end
  end

  // the blend clock runs while a beat is inside it, and in reset
  logic blend_busy;

  always_comb begin
    blend_busy = blend_valid;
    for (int i = 0; i < DEPTH - 1; i++) begin
      blend_busy = blend_busy | (delay_valid[i] & ~delay_header[i]);
    end
  end

  assign blend_enable = blend_busy | ~rst_n;

  // feed registers
  logic [44:0] header_beat0;
  logic [44:0] header_beat1;
  logic [44:0] data_beat;

  assign header_beat0 = {shared[36:0], candidate[7:0]};
  assign header_beat1 = {14'd0, shared[67:37]};

  always_comb begin
    data_beat = '0;
    data_beat[BITS-1:0] = delay_source[DEPTH-1];
    data_beat[20 +: BITS] = blend_pred;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_header <= 1'b0;
      feed_last <= 1'b0;
    end else begin
      feed_valid <= delay_valid[DEPTH-1] & (delay_header[DEPTH-1] | blend_out_valid);
      feed_header <= delay_header[DEPTH-1];
      feed_last <= delay_last[DEPTH-1] & ~delay_header[DEPTH-1];
    end
  end

  // the feed data register is clocked only for a beat that the lane takes
  logic feed_clk;

  clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (delay_valid[DEPTH-1]),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    if (delay_header[DEPTH-1]) begin
      feed_data <= delay_second[DEPTH-1] ? header_beat1 : header_beat0;
    end else begin
      feed_data <= data_beat;
    end
  end

  // with no data beat in the delay stages, the source gate stays closed
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (bus_kind != DATA) && delay_header[0] && delay_header[1] && delay_header[2] |-> !source_enable);

endmodule
