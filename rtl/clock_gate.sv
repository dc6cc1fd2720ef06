module clock_gate #(
  parameter bit STRONG = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // the strong cell drives a whole 64-flop row within the clock slew limit
  if (STRONG) begin : g_strong
    ICGx8DC_ASAP7_75t_L u_icg (
      .GCLK(gated_clk),
      .ENA(enable),
      .SE(test_enable),
      .CLK(clk)
    );
  end else begin : g_weak
    ICGx1_ASAP7_75t_L u_icg (
      .GCLK(gated_clk),
      .ENA(enable),
      .SE(test_enable),
      .CLK(clk)
    );
  end

endmodule
