module sram_256x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic bank_ce_d0;
  logic bank_ce_d1;
  logic bank_clk_d0;
  logic bank_clk_d1;
  logic [63:0] bank_rdata_d0;
  logic [63:0] bank_rdata_d1;
  logic depth_select;

  // address bit 0 picks the depth
  assign bank_ce_d0 = ce & ~addr[0];
  assign bank_ce_d1 = ce & addr[0];

  // bank gates
  clock_gate #(
    .STRONG(1'b1)
  ) u_cg_d0 (
    .clk(clk),
    .enable(bank_ce_d0),
    .test_enable(scan_en),
    .gated_clk(bank_clk_d0)
  );

  clock_gate #(
    .STRONG(1'b1)
  ) u_cg_d1 (
    .clk(clk),
    .enable(bank_ce_d1),
    .test_enable(scan_en),
    .gated_clk(bank_clk_d1)
  );

  // banks
  fakeram7_128x64 u_bank_d0 (
    .rd_out(bank_rdata_d0),
    .addr_in(addr[7:1]),
    .we_in(we),
    .wd_in(wdata),
    .clk(bank_clk_d0),
    .ce_in(bank_ce_d0)
  );

  fakeram7_128x64 u_bank_d1 (
    .rd_out(bank_rdata_d1),
    .addr_in(addr[7:1]),
    .we_in(we),
    .wd_in(wdata),
    .clk(bank_clk_d1),
    .ce_in(bank_ce_d1)
  );

  // the select sits on the ungated clock and holds while ce is low, so rdata holds through gated cycles as
  // the unbanked table's does
  always_ff @(posedge clk) begin
    if (ce) begin
      depth_select <= addr[0];
    end
  end

  assign rdata = depth_select ? bank_rdata_d1 : bank_rdata_d0;

endmodule
