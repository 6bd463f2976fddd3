module clock_toggles (
  input clk
);

  reg clk_before;

  always @($global_clock) begin
    clk_before <= clk;
    assume (clk != clk_before);
  end

endmodule
