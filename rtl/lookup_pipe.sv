module lookup_pipe
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic lookup_valid,
  input  logic [47:0] lookup_key,
  input  logic [15:0] lookup_tag,
  output logic result_valid,
  output logic result_hit,
  output logic [5:0] result_rule,
  output logic [15:0] result_tag,

  input  logic force_miss,
  input  logic [LOOKUP_MACROS-1:0] upd_req,
  input  logic [LOOKUP_MACROS-1:0] upd_we,
  input  logic [LOOKUP_MACROS-1:0][7:0] upd_addr,
  input  logic [LOOKUP_MACROS-1:0][127:0] upd_wdata,
  output logic [LOOKUP_MACROS-1:0] upd_gnt,
  output logic [LOOKUP_MACROS-1:0][127:0] rd_data,

  output logic [P0_TABLES-1:0] p0_ce,
  output logic [P0_TABLES-1:0] p0_we,
  output logic [P0_TABLES-1:0][5:0] p0_addr,
  output logic [P0_TABLES-1:0][27:0] p0_wdata,
  input  logic [P0_TABLES-1:0][27:0] p0_rdata,

  output logic [P1_TABLES-1:0] p1_ce,
  output logic [P1_TABLES-1:0] p1_we,
  output logic [P1_TABLES-1:0][7:0] p1_addr,
  output logic [P1_TABLES-1:0][31:0] p1_wdata,
  input  logic [P1_TABLES-1:0][31:0] p1_rdata,

  output logic p2_ce,
  output logic p2_we,
  output logic [7:0] p2_addr,
  output logic [127:0] p2_wdata,
  input  logic [127:0] p2_rdata,

  output logic p3_ce,
  output logic p3_we,
  output logic [7:0] p3_addr,
  output logic [127:0] p3_wdata,
  input  logic [127:0] p3_rdata
);

  // stage registers, named by the cycle after key capture in which they hold
  logic s1_valid;
  logic [47:0] s1_key;
  logic [15:0] s1_tag;
  logic s1_miss;

  logic s2_clk;
  logic s2_valid;
  logic [P0_TABLES-1:0][1:0] s2_slot;
  logic [15:0] s2_tag;
  logic s2_miss;

  logic s3_clk;
  logic s3_valid;
  logic [P1_TABLES-1:0][1:0] s3_slot;
  logic [15:0] s3_tag;
  logic s3_miss;

  logic s4_clk;
  logic s4_valid;
  logic [3:0] s4_p2_slot;
  logic [1:0] s4_p3_row;
  logic [3:0] s4_p3_slot;
  logic [15:0] s4_tag;
  logic s4_miss;

  logic s5_clk;
  logic s5_valid;
  logic [3:0] s5_p3_slot;
  logic [15:0] s5_tag;
  logic s5_miss;

  logic result_clk;

  logic [P0_TABLES-1:0][7:0] chunk;
  logic [P0_TABLES-1:0][4:0] p0_class;
  logic [P1_TABLES-1:0][5:0] p1_class;
  logic [5:0] p2_class;
  logic [6:0] p3_entry;
  logic p3_hit;

  logic [LOOKUP_MACROS-1:0] lookup_read;
  logic [P0_TABLES-1:0][5:0] p0_lookup_addr;
  logic [P1_TABLES-1:0][7:0] p1_lookup_addr;
  logic [7:0] p2_lookup_addr;
  logic [7:0] p3_lookup_addr;

  // valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      result_valid <= 1'b0;
      result_hit <= 1'b0;
    end else begin
      s1_valid <= lookup_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      result_valid <= s5_valid;
      result_hit <= s5_valid & p3_hit & ~s5_miss;
    end
  end

  // data stage gates, each enabled by the valid bit that the stage's own valid loads from
  clock_gate u_cg_s2 (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  clock_gate u_cg_s3 (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  clock_gate u_cg_s4 (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  clock_gate u_cg_s5 (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  clock_gate u_cg_result (
    .clk(clk),
    .enable(s5_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // input registers stay on the free clock, because lookup_valid comes too late from the pin to gate them
  always_ff @(posedge clk) begin
    s1_key <= lookup_key;
    s1_tag <= lookup_tag;
    s1_miss <= force_miss;
  end

  // phase 0: read by chunk[7:2], select by chunk[1:0]
  for (genvar k = 0; k < P0_TABLES; k++) begin : g_p0
    assign chunk[k] = s1_key[47-8*k -: 8];
    assign p0_lookup_addr[k] = chunk[k][7:2];
    assign p0_class[k] = p0_rdata[k][5*s2_slot[k] +: 5];
  end

  always_ff @(posedge s2_clk) begin
    for (int k = 0; k < P0_TABLES; k++) begin
      s2_slot[k] <= chunk[k][1:0];
    end
    s2_tag <= s1_tag;
    s2_miss <= s1_miss;
  end

  // phase 1: pair chunks 2j and 2j+1
  for (genvar j = 0; j < P1_TABLES; j++) begin : g_p1
    assign p1_lookup_addr[j] = {p0_class[2*j], p0_class[2*j+1][4:2]};
    assign p1_class[j] = p1_rdata[j][8*s3_slot[j] +: 6];
  end

  always_ff @(posedge s3_clk) begin
    for (int j = 0; j < P1_TABLES; j++) begin
      s3_slot[j] <= p0_class[2*j+1][1:0];
    end
    s3_tag <= s2_tag;
    s3_miss <= s2_miss;
  end

  // phase 2: pair phase-1 tables 0 and 1
  assign p2_lookup_addr = {p1_class[0], p1_class[1][5:4]};

  // s4_p3_row is the register placed halfway to the phase-3 address
  always_ff @(posedge s4_clk) begin
    s4_p2_slot <= p1_class[1][3:0];
    s4_p3_row <= p1_class[2][5:4];
    s4_p3_slot <= p1_class[2][3:0];
    s4_tag <= s3_tag;
    s4_miss <= s3_miss;
  end

  assign p2_class = p2_rdata[8*s4_p2_slot +: 6];

  // phase 3: pair phase 2 with phase-1 table 2
  assign p3_lookup_addr = {p2_class, s4_p3_row};

  always_ff @(posedge s5_clk) begin
    s5_p3_slot <= s4_p3_slot;
    s5_tag <= s4_tag;
    s5_miss <= s4_miss;
  end

  assign p3_entry = p3_rdata[8*s5_p3_slot +: 7];
  assign p3_hit = p3_entry[6];

  // result registers at the east edge; rule and tag hold while result_valid is low
  always_ff @(posedge result_clk) begin
    result_rule <= (p3_hit & ~s5_miss) ? p3_entry[5:0] : 6'd0;
    result_tag <= s5_tag;
  end

  // arbiters: the stage that reads a macro owns it, and updates take the idle cycles
  always_comb begin
    for (int m = MACRO_P0; m < MACRO_P1; m++) begin
      lookup_read[m] = s1_valid;
    end
    for (int m = MACRO_P1; m < MACRO_P2; m++) begin
      lookup_read[m] = s2_valid;
    end
    lookup_read[MACRO_P2] = s3_valid;
    lookup_read[MACRO_P3] = s4_valid;
  end

  assign upd_gnt = upd_req & ~lookup_read;

  for (genvar k = 0; k < P0_TABLES; k++) begin : g_p0_port
    assign p0_ce[k] = lookup_read[MACRO_P0+k] | upd_req[MACRO_P0+k];
    assign p0_we[k] = upd_gnt[MACRO_P0+k] & upd_we[MACRO_P0+k];
    assign p0_addr[k] = lookup_read[MACRO_P0+k] ? p0_lookup_addr[k] : upd_addr[MACRO_P0+k][5:0];
    assign p0_wdata[k] = upd_wdata[MACRO_P0+k][27:0];
    assign rd_data[MACRO_P0+k] = {100'd0, p0_rdata[k]};
  end

  for (genvar j = 0; j < P1_TABLES; j++) begin : g_p1_port
    assign p1_ce[j] = lookup_read[MACRO_P1+j] | upd_req[MACRO_P1+j];
    assign p1_we[j] = upd_gnt[MACRO_P1+j] & upd_we[MACRO_P1+j];
    assign p1_addr[j] = lookup_read[MACRO_P1+j] ? p1_lookup_addr[j] : upd_addr[MACRO_P1+j];
    assign p1_wdata[j] = upd_wdata[MACRO_P1+j][31:0];
    assign rd_data[MACRO_P1+j] = {96'd0, p1_rdata[j]};
  end

  assign p2_ce = lookup_read[MACRO_P2] | upd_req[MACRO_P2];
  assign p2_we = upd_gnt[MACRO_P2] & upd_we[MACRO_P2];
  assign p2_addr = lookup_read[MACRO_P2] ? p2_lookup_addr : upd_addr[MACRO_P2];
  assign p2_wdata = upd_wdata[MACRO_P2];
  assign rd_data[MACRO_P2] = p2_rdata;

  assign p3_ce = lookup_read[MACRO_P3] | upd_req[MACRO_P3];
  assign p3_we = upd_gnt[MACRO_P3] & upd_we[MACRO_P3];
  assign p3_addr = lookup_read[MACRO_P3] ? p3_lookup_addr : upd_addr[MACRO_P3];
  assign p3_wdata = upd_wdata[MACRO_P3];
  assign rd_data[MACRO_P3] = p3_rdata;

  // invariants
  result_hit_qualified: assert property (@(posedge clk) disable iff (!rst_n) result_hit |-> result_valid);

  lookup_owns_slot: assert property (@(posedge clk) disable iff (!rst_n) (upd_gnt & lookup_read) == '0);

  constant_latency: assert property (@(posedge clk) ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6)) |-> result_valid == $past(lookup_valid, LOOKUP_LATENCY));

  reset_drops_results: assert property (@(posedge clk) !rst_n |=> !result_valid && !result_hit);

endmodule
