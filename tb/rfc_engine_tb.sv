`timescale 1ns/1ps

module rfc_engine_tb;
  import rfc_tb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lookup_valid = 1'b0;
  logic [47:0] lookup_key = '0;
  logic [15:0] lookup_tag = '0;
  logic result_valid;
  logic result_hit;
  logic [5:0] result_rule;
  logic [15:0] result_tag;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic ahb_hready = 1'b1;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // bench state the assertions read
  bit core_check_on = 1'b0;
  bit fabric_check_on = 1'b0;
  bit ahb_trace_on = 1'b0;
  bit irq_enable = 1'b0;

  rfc_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_tag(lookup_tag),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_tag(result_tag),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period = 1.119;
  real hclk_period = 2.5;
  real hclk_phase = 0.37;

  int clk_low_ps = 560;

  initial begin : clock_core
    int period_ps;
    int high_ps;
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    period_ps = int'(clk_period * 1000.0);
    high_ps = period_ps / 2;
    clk_low_ps = period_ps - high_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // the fabric clock starts off a multiple of the core period, so the phase
  // between the two sweeps every offset over a run
  initial begin : clock_fabric
    if ($value$plusargs("hclk_ns=%f", hclk_period)) begin end
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
    end
  end

  class Bench;
    real clk_period;
    real hclk_period;
    longint clk_period_ps;
    longint clk_first_ps;
    longint hclk_period_ps;
    longint hclk_first_ps;

    function new(real core_period, real fabric_period, longint core_low_ps,
                 longint fabric_phase_ps);
      clk_period = core_period;
      hclk_period = fabric_period;
      clk_period_ps = longint'(core_period * 1000.0);
      clk_first_ps = core_low_ps;
      hclk_period_ps = longint'(fabric_period * 1000.0);
      hclk_first_ps = fabric_phase_ps;
    endfunction

`include "rfc_tb_bench.svh"
`include "rfc_tb_tests.svh"

    task run();
      if ($value$plusargs("test=%s", test_name)) begin end
      if ($value$plusargs("case=%s", case_name)) begin end
      if ($value$plusargs("class_rows=%d", class_rows)) begin end
      if ($test$plusargs("verbose")) verbose = 1'b1;
      if ($test$plusargs("show_transfers")) show_transfers = 1'b1;
      rules = empty_set();
      window_before = empty_set();
      window_after = empty_set();
      for (int i = 0; i < 100; i++) valid_history[i] = 1'b0;
      note($sformatf("run %s, core clock %0.3f ns, fabric clock %0.3f ns", test_name, clk_period, hclk_period));
      case (test_name)
        "workload": run_workload();
        "consistency": run_consistency();
        "resets": run_resets();
        "handshake": run_handshake();
        "overflow": run_overflow();
        "bus": run_bus();
        "trace": run_trace(case_name);
        "ahb_trace": run_ahb_trace(case_name);
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

  Bench bench;

  always @(posedge clk) if (bench != null) bench.core_posedge();

  always @(negedge clk) begin
    if (bench != null) {rst_n, lookup_valid, lookup_key, lookup_tag, core_check_on} = bench.core_negedge();
  end

  always @(posedge hclk) if (bench != null) bench.fabric_posedge();

  always @(negedge hclk) begin
    if (bench != null) begin
      {hresetn, ahb_hsel, ahb_hwrite, ahb_hready, ahb_haddr, ahb_htrans, ahb_hsize, ahb_hwdata, fabric_check_on,
       ahb_trace_on, irq_enable} = bench.fabric_negedge();
    end
  end

  initial begin : main
    #0;
    bench = new(clk_period, hclk_period, clk_low_ps, longint'(hclk_phase * 1000.0));
    bench.run();
  end

  initial begin : watchdog
    real limit_us;
    limit_us = 2000.0;
    if ($value$plusargs("watchdog_us=%f", limit_us)) begin end
    #(limit_us * 1000.0);
    $display("BENCH ERROR watchdog: still running after %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // protocol assertions
  a_hit_qualified: assert property (@(posedge clk) disable iff (!core_check_on)
                                    !result_valid |-> !result_hit)
    else bench.fail("assertion: result_hit high without result_valid");

  a_miss_rule_zero: assert property (@(posedge clk) disable iff (!core_check_on)
                                     (result_valid && !result_hit) |-> (result_rule == 6'd0))
    else bench.fail("assertion: result_rule not zero on a miss");

  a_result_follows_lookup: assert property (@(posedge clk) disable iff (!core_check_on || !rst_n)
                                            result_valid |-> $past(lookup_valid, 6))
    else bench.fail("assertion: result without a lookup six cycles before");

  a_wait_means_error: assert property (@(posedge hclk) disable iff (!fabric_check_on || !hresetn)
                                       !ahb_hreadyout |-> ahb_hresp)
    else bench.fail("assertion: wait state without ERROR");

  a_error_second_cycle: assert property (@(posedge hclk) disable iff (!fabric_check_on || !hresetn)
                                         (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout))
    else bench.fail("assertion: ERROR response not two cycles");

  a_error_first_cycle: assert property (@(posedge hclk) disable iff (!fabric_check_on || !hresetn)
                                        (ahb_hresp && ahb_hreadyout) |-> $past(ahb_hresp && !ahb_hreadyout))
    else bench.fail("assertion: ERROR second cycle without a first");

  a_irq_needs_enable: assert property (@(posedge hclk) disable iff (!fabric_check_on || !hresetn || ahb_trace_on)
                                       irq |-> (irq_enable || $past(irq_enable)))
    else bench.fail("assertion: irq high with IRQ_EN clear");

endmodule
