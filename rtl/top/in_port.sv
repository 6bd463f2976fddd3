module in_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        descriptor_push,
  input  logic        descriptor_ready,
  output logic [1:0]  descriptor_width,
  output logic [1:0]  descriptor_height,
  output logic [7:0]  descriptor_qindex,
  output logic [5:0]  descriptor_count,
  output logic [15:0] descriptor_lambda,
  output logic [6:0]  descriptor_block_id,
  output logic        candidate_push,
  input  logic        candidate_ready,
  output logic [17:0] candidate_word,
  output logic        sample_push,
  input  logic [3:0]  sample_ready,
  output logic [1:0]  sample_field,
  output logic [39:0] sample_data,
  output logic        idle
);

  logic        main_valid;
  logic [43:0] main_data;
  logic        skid_valid;
  logic [43:0] skid_data;
  logic [2:0]  kind;
  logic        main_ready;
  logic        main_take;
  logic        accept;

  assign in_ready = ~skid_valid & rst_n;
  assign accept = in_valid & in_ready;
  assign kind = main_data[43:41];

  // ready of the unit that takes the beat
  always_comb begin
    case (kind)
      3'd4: main_ready = descriptor_ready;
      3'd5: main_ready = candidate_ready;
      3'd6: main_ready = 1'b1;
      3'd7: main_ready = 1'b1;
      default: main_ready = sample_ready[kind[1:0]];
    endcase
  end

  assign main_take = main_valid & main_ready;

  // no beat in the slice, for STATUS.drained
  always_ff @(posedge clk) begin
    idle <= ~main_valid;
  end

  // register slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_take || !main_valid) begin
      main_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // the data registers are clocked only when a beat moves into them
  logic main_enable;
  logic main_clk;
  logic skid_clk;

  assign main_enable = (main_take | ~main_valid) & (skid_valid | accept);

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : {in_data[63:61], in_data[40:0]};
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= {in_data[63:61], in_data[40:0]};
  end

  // split by kind
  assign descriptor_push = main_valid & (kind == 3'd4) & descriptor_ready;
  assign candidate_push = main_valid & (kind == 3'd5) & candidate_ready;
  assign sample_push = main_valid & ~kind[2] & sample_ready[kind[1:0]];
  assign sample_field = kind[1:0];
  assign sample_data = main_data[39:0];
  assign candidate_word = main_data[17:0];

  // size code 3 is taken as 32 and a count of 0 as 1
  assign descriptor_width = (main_data[1:0] == 2'd3) ? 2'd2 : main_data[1:0];
  assign descriptor_height = (main_data[3:2] == 2'd3) ? 2'd2 : main_data[3:2];
  assign descriptor_qindex = main_data[11:4];
  assign descriptor_count = (main_data[17:12] == 6'd0) ? 6'd1 : main_data[17:12];
  assign descriptor_lambda = main_data[33:18];
  assign descriptor_block_id = main_data[40:34];

  // a random start or a scan shift leaves every register arbitrary, so the assertions judge only from 16
  // cycles after the last cycle of a reset that follows it
  logic [4:0] since_reset;
  logic       judged;

  initial begin
    since_reset = 5'd0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      since_reset <= 5'd0;
    end else if (!rst_n) begin
      since_reset <= 5'd1;
    end else if ((since_reset != 5'd0) && (since_reset != 5'd16)) begin
      since_reset <= since_reset + 5'd1;
    end
  end

  assign judged = since_reset == 5'd16;

  // every accepted beat, a reserved one too, is in main_valid after its edge, and the skid only with it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) accept |=> main_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged)
    (skid_valid || $past(skid_valid)) |-> main_valid);

  // idle shows the slice of the edge before
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) idle == !$past(main_valid));

endmodule
