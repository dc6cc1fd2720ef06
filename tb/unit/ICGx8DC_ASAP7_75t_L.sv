module ICGx8DC_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_gate;

  // transparent while the clock is low, as the cell's latch
  always_latch begin
    if (!CLK) begin
      open_gate = ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
