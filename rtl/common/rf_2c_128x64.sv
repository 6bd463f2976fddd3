module rf_2c_128x64 (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic macro_read_clk;
  logic macro_write_clk;

  // each port's clock reaches the macro only on the cycles that port is enabled; the enable pins
  // keep the same enables. no scan chain passes through the macro, so the gates' test enables are
  // tied low and in shift each port is clocked only when its enable is high
  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_read_clk)
  );

  clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (macro_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
