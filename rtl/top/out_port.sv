module out_port #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        credit_return,
  output logic        idle
);

  localparam int BITS = $clog2(DEPTH);

  // record FIFO
  logic [63:0]     entry [DEPTH];
  logic [BITS-1:0] write_pointer;
  logic [BITS-1:0] read_pointer;
  logic [BITS:0]   used;
  logic            pop;
  logic [63:0]     head;

  // east register slice: output register and a spare, so out_ready reaches no FIFO pointer
  logic        main_valid;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        main_free;

  assign pop = (used != '0) & ~(main_valid & spare_valid);
  assign head = entry[read_pointer];
  assign main_free = ~main_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
      credit_return <= 1'b0;
    end else begin
      write_pointer <= write_pointer + BITS'(result_valid);
      read_pointer <= read_pointer + BITS'(pop);
      used <= used + (BITS+1)'(result_valid) - (BITS+1)'(pop);
      credit_return <= pop;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic        entry_clk;
    logic [63:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid & (write_pointer == BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= result_data;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= spare_valid | pop;
      spare_valid <= spare_valid & pop;
    end else if (pop) begin
      spare_valid <= 1'b1;
    end
  end

  // the output register is clocked only while a record waits in the FIFO or the spare
  logic output_enable;
  logic output_clk;
  logic spare_clk;

  assign output_enable = spare_valid | (used != '0);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge output_clk) begin
    if (main_free) begin
      out_data <= spare_valid ? spare_data : head;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= head;
  end

  // an empty port keeps its output register's clock stopped
  assert property (@(posedge clk) disable iff (!rst_n) (!spare_valid && used == '0) |-> !output_enable);

  assign out_valid = main_valid & rst_n;

  // no record in the slice, for STATUS.drained
  always_ff @(posedge clk) begin
    idle <= ~main_valid;
  end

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

  // a popped record is in the east slice after its edge, and the spare only with it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) pop |=> main_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged)
    (spare_valid || $past(spare_valid)) |-> main_valid);

  // a credit returns exactly one edge after its pop
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) credit_return == $past(pop));

  // idle shows the slice of the edge before
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) idle == !$past(main_valid));

endmodule
