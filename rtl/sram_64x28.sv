module sram_64x28 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic macro_clk;

  // rdata holds through a gated cycle, so it is valid only in the cycle after a read; the strong cell drives the
  // macro's clock pin on its own within the clock slew limit
  clock_gate #(
    .STRONG(1'b1)
  ) u_cg (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_64x28 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(ce)
  );

endmodule
