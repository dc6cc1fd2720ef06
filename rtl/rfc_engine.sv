module rfc_engine
  import rfc_pkg::*;
#(
  parameter int unsigned CLASS_ROWS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic lookup_valid,
  input  logic [47:0] lookup_key,
  input  logic [15:0] lookup_tag,
  output logic result_valid,
  output logic result_hit,
  output logic [5:0] result_rule,
  output logic [15:0] result_tag,
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_hsel,
  input  logic ahb_hwrite,
  input  logic ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic irq,
  input  logic scan_en,
  // scan_in is stitched into the chains in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // lookup macro ports
  logic [P0_TABLES-1:0] p0_ce;
  logic [P0_TABLES-1:0] p0_we;
  logic [P0_TABLES-1:0][5:0] p0_addr;
  logic [P0_TABLES-1:0][27:0] p0_wdata;
  logic [P0_TABLES-1:0][27:0] p0_rdata;
  logic [P1_TABLES-1:0] p1_ce;
  logic [P1_TABLES-1:0] p1_we;
  logic [P1_TABLES-1:0][7:0] p1_addr;
  logic [P1_TABLES-1:0][31:0] p1_wdata;
  logic [P1_TABLES-1:0][31:0] p1_rdata;
  logic p2_ce;
  logic p2_we;
  logic [7:0] p2_addr;
  logic [127:0] p2_wdata;
  logic [127:0] p2_rdata;
  logic p3_ce;
  logic p3_we;
  logic [7:0] p3_addr;
  logic [127:0] p3_wdata;
  logic [127:0] p3_rdata;

  // bitmap macro ports
  logic bitmap_a_ce;
  logic bitmap_a_we;
  logic [7:0] bitmap_a_addr;
  logic [63:0] bitmap_a_wdata;
  logic [63:0] bitmap_a_rdata;
  logic bitmap_b_ce;
  logic bitmap_b_we;
  logic [7:0] bitmap_b_addr;
  logic [63:0] bitmap_b_wdata;
  logic [63:0] bitmap_b_rdata;

  // update access to the lookup macros
  logic force_miss;
  logic [LOOKUP_MACROS-1:0] upd_req;
  logic [LOOKUP_MACROS-1:0] upd_we;
  logic [LOOKUP_MACROS-1:0][7:0] upd_addr;
  logic [LOOKUP_MACROS-1:0][127:0] upd_wdata;
  logic [LOOKUP_MACROS-1:0] upd_gnt;
  logic [LOOKUP_MACROS-1:0][127:0] rd_data;

  // command fields and answer, core side
  logic cmd_start;
  logic [1:0] cmd_op;
  logic [5:0] cmd_rule;
  logic [5:0][7:0] cmd_low;
  logic [5:0][7:0] cmd_high;
  logic [3:0] cmd_macro;
  logic [7:0] cmd_word;
  logic cmd_end;
  logic [1:0] cmd_outcome;
  logic [127:0] cmd_data;
  logic core_ready;

  // command handoff, fabric side
  logic cmd_accept;
  logic [1:0] accept_op;
  logic [5:0] accept_rule;
  logic [5:0][7:0] accept_low;
  logic [5:0][7:0] accept_high;
  logic [3:0] accept_macro;
  logic [7:0] accept_word;
  logic fabric_busy;
  logic fabric_ready;
  logic answer;
  logic answer_core;
  logic [1:0] answer_outcome;
  logic [31:0] answer_cycles;
  logic [127:0] answer_data;

  // class-match array
  logic match_table_start;
  logic match_table_phase0;
  logic match_candidate_valid;
  logic match_candidate_load;
  logic [5:0] match_candidate_row;
  logic match_candidate_counts;
  logic [63:0] match_candidate_bitmap;
  logic match_answer_valid;
  logic [5:0] match_answer_id;
  logic match_answer_new;
  logic match_answer_overflow;
  logic [5:0] match_read_row;
  logic [63:0] match_read_bitmap;
  logic [63:0] match_row_new;
  logic [63:0] match_row_live;

  lookup_pipe u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_tag(lookup_tag),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_tag(result_tag),
    .force_miss(force_miss),
    .upd_req(upd_req),
    .upd_we(upd_we),
    .upd_addr(upd_addr),
    .upd_wdata(upd_wdata),
    .upd_gnt(upd_gnt),
    .rd_data(rd_data),
    .p0_ce(p0_ce),
    .p0_we(p0_we),
    .p0_addr(p0_addr),
    .p0_wdata(p0_wdata),
    .p0_rdata(p0_rdata),
    .p1_ce(p1_ce),
    .p1_we(p1_we),
    .p1_addr(p1_addr),
    .p1_wdata(p1_wdata),
    .p1_rdata(p1_rdata),
    .p2_ce(p2_ce),
    .p2_we(p2_we),
    .p2_addr(p2_addr),
    .p2_wdata(p2_wdata),
    .p2_rdata(p2_rdata),
    .p3_ce(p3_ce),
    .p3_we(p3_we),
    .p3_addr(p3_addr),
    .p3_wdata(p3_wdata),
    .p3_rdata(p3_rdata)
  );

  // lookup macros
  for (genvar k = 0; k < P0_TABLES; k++) begin : p0_table
    sram_64x28 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(p0_ce[k]),
      .we(p0_we[k]),
      .addr(p0_addr[k]),
      .wdata(p0_wdata[k]),
      .rdata(p0_rdata[k])
    );
  end

  for (genvar j = 0; j < P1_TABLES; j++) begin : p1_table
    sram_256x32 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(p1_ce[j]),
      .we(p1_we[j]),
      .addr(p1_addr[j]),
      .wdata(p1_wdata[j]),
      .rdata(p1_rdata[j])
    );
  end

  sram_256x128 p2_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(p2_ce),
    .we(p2_we),
    .addr(p2_addr),
    .wdata(p2_wdata),
    .rdata(p2_rdata)
  );

  sram_256x128 p3_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(p3_ce),
    .we(p3_we),
    .addr(p3_addr),
    .wdata(p3_wdata),
    .rdata(p3_rdata)
  );

  // bitmap macros
  sram_256x64 bitmap_a (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bitmap_a_ce),
    .we(bitmap_a_we),
    .addr(bitmap_a_addr),
    .wdata(bitmap_a_wdata),
    .rdata(bitmap_a_rdata)
  );

  sram_256x64 bitmap_b (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bitmap_b_ce),
    .we(bitmap_b_we),
    .addr(bitmap_b_addr),
    .wdata(bitmap_b_wdata),
    .rdata(bitmap_b_rdata)
  );

  update_seq u_update_seq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cmd_start(cmd_start),
    .cmd_op(cmd_op),
    .cmd_rule(cmd_rule),
    .cmd_low(cmd_low),
    .cmd_high(cmd_high),
    .cmd_macro(cmd_macro),
    .cmd_word(cmd_word),
    .cmd_end(cmd_end),
    .cmd_outcome(cmd_outcome),
    .cmd_data(cmd_data),
    // cmd_sync follows a running command itself
    /* verilator lint_off PINCONNECTEMPTY */
    .busy(),
    /* verilator lint_on PINCONNECTEMPTY */
    .ready(core_ready),
    .force_miss(force_miss),
    .upd_req(upd_req),
    .upd_we(upd_we),
    .upd_addr(upd_addr),
    .upd_wdata(upd_wdata),
    .upd_gnt(upd_gnt),
    .rd_data(rd_data),
    .bitmap_a_ce(bitmap_a_ce),
    .bitmap_a_we(bitmap_a_we),
    .bitmap_a_addr(bitmap_a_addr),
    .bitmap_a_wdata(bitmap_a_wdata),
    .bitmap_a_rdata(bitmap_a_rdata),
    .bitmap_b_ce(bitmap_b_ce),
    .bitmap_b_we(bitmap_b_we),
    .bitmap_b_addr(bitmap_b_addr),
    .bitmap_b_wdata(bitmap_b_wdata),
    .bitmap_b_rdata(bitmap_b_rdata),
    .match_table_start(match_table_start),
    .match_table_phase0(match_table_phase0),
    .match_candidate_valid(match_candidate_valid),
    .match_candidate_load(match_candidate_load),
    .match_candidate_row(match_candidate_row),
    .match_candidate_counts(match_candidate_counts),
    .match_candidate_bitmap(match_candidate_bitmap),
    .match_answer_valid(match_answer_valid),
    .match_answer_id(match_answer_id),
    .match_answer_new(match_answer_new),
    .match_answer_overflow(match_answer_overflow),
    .match_read_row(match_read_row),
    .match_read_bitmap(match_read_bitmap),
    .match_row_new(match_row_new),
    .match_row_live(match_row_live)
  );

  // the allocator reserve stays zero in this revision
  class_match #(
    .CLASS_ROWS(CLASS_ROWS)
  ) u_class_match (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(3'd0),
    .table_start(match_table_start),
    .table_phase0(match_table_phase0),
    .candidate_valid(match_candidate_valid),
    .candidate_load(match_candidate_load),
    .candidate_row(match_candidate_row),
    .candidate_counts(match_candidate_counts),
    .candidate_bitmap(match_candidate_bitmap),
    .answer_valid(match_answer_valid),
    .answer_id(match_answer_id),
    .answer_new(match_answer_new),
    .answer_overflow(match_answer_overflow),
    .read_row(match_read_row),
    .read_bitmap(match_read_bitmap),
    .row_new(match_row_new),
    .row_live(match_row_live)
  );

  cmd_sync u_cmd_sync (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .cmd_accept(cmd_accept),
    .accept_op(accept_op),
    .accept_rule(accept_rule),
    .accept_low(accept_low),
    .accept_high(accept_high),
    .accept_macro(accept_macro),
    .accept_word(accept_word),
    .fabric_busy(fabric_busy),
    .fabric_ready(fabric_ready),
    .answer(answer),
    .answer_core(answer_core),
    .answer_outcome(answer_outcome),
    .answer_cycles(answer_cycles),
    .answer_data(answer_data),
    .clk(clk),
    .rst_n(rst_n),
    .cmd_start(cmd_start),
    .cmd_op(cmd_op),
    .cmd_rule(cmd_rule),
    .cmd_low(cmd_low),
    .cmd_high(cmd_high),
    .cmd_macro(cmd_macro),
    .cmd_word(cmd_word),
    .cmd_end(cmd_end),
    .cmd_outcome(cmd_outcome),
    .cmd_data(cmd_data),
    .ready(core_ready)
  );

  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .cmd_accept(cmd_accept),
    .accept_op(accept_op),
    .accept_rule(accept_rule),
    .accept_low(accept_low),
    .accept_high(accept_high),
    .accept_macro(accept_macro),
    .accept_word(accept_word),
    .busy(fabric_busy),
    .ready(fabric_ready),
    .answer(answer),
    .answer_core(answer_core),
    .answer_outcome(answer_outcome),
    .answer_cycles(answer_cycles),
    .answer_data(answer_data)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
