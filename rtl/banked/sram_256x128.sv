module sram_256x128 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic bank_ce_d0;
  logic bank_ce_d1;
  logic bank_clk_d0_low;
  logic bank_clk_d0_high;
  logic bank_clk_d1_low;
  logic bank_clk_d1_high;
  logic [63:0] bank_rdata_d0_low;
  logic [63:0] bank_rdata_d0_high;
  logic [63:0] bank_rdata_d1_low;
  logic [63:0] bank_rdata_d1_high;
  logic depth_select;

  // address bit 0 picks the depth; both halves of a depth are enabled together
  assign bank_ce_d0 = ce & ~addr[0];
  assign bank_ce_d1 = ce & addr[0];

  // bank gates
  clock_gate #(
    .STRONG(1'b1)
  ) u_cg_d0_low (
    .clk(clk),
    .enable(bank_ce_d0),
    .test_enable(scan_en),
    .gated_clk(bank_clk_d0_low)
  );

  clock_gate #(
    .STRONG(1'b1)
  ) u_cg_d0_high (
    .clk(clk),
    .enable(bank_ce_d0),
    .test_enable(scan_en),
    .gated_clk(bank_clk_d0_high)
  );

  clock_gate #(
    .STRONG(1'b1)
  ) u_cg_d1_low (
    .clk(clk),
    .enable(bank_ce_d1),
    .test_enable(scan_en),
    .gated_clk(bank_clk_d1_low)
  );

  clock_gate #(
    .STRONG(1'b1)
  ) u_cg_d1_high (
    .clk(clk),
    .enable(bank_ce_d1),
    .test_enable(scan_en),
    .gated_clk(bank_clk_d1_high)
  );

  // banks: the low half holds bits 63:0, the high half bits 127:64
  fakeram7_128x64 u_bank_d0_low (
    .rd_out(bank_rdata_d0_low),
    .addr_in(addr[7:1]),
    .we_in(we),
    .wd_in(wdata[63:0]),
    .clk(bank_clk_d0_low),
    .ce_in(bank_ce_d0)
  );

  fakeram7_128x64 u_bank_d0_high (
    .rd_out(bank_rdata_d0_high),
    .addr_in(addr[7:1]),
    .we_in(we),
    .wd_in(wdata[127:64]),
    .clk(bank_clk_d0_high),
    .ce_in(bank_ce_d0)
  );

  fakeram7_128x64 u_bank_d1_low (
    .rd_out(bank_rdata_d1_low),
    .addr_in(addr[7:1]),
    .we_in(we),
    .wd_in(wdata[63:0]),
    .clk(bank_clk_d1_low),
    .ce_in(bank_ce_d1)
  );

  fakeram7_128x64 u_bank_d1_high (
    .rd_out(bank_rdata_d1_high),
    .addr_in(addr[7:1]),
    .we_in(we),
    .wd_in(wdata[127:64]),
    .clk(bank_clk_d1_high),
    .ce_in(bank_ce_d1)
  );

  // the select sits on the ungated clock and holds while ce is low, so rdata holds through gated cycles as
  // the unbanked table's does
  always_ff @(posedge clk) begin
    if (ce) begin
      depth_select <= addr[0];
    end
  end

  assign rdata = depth_select ? {bank_rdata_d1_high, bank_rdata_d1_low} : {bank_rdata_d0_high, bank_rdata_d0_low};

endmodule
