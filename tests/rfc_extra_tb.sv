`timescale 1ns/1ps

module rfc_extra_tb;

  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_CMD = 12'h008;
  localparam logic [11:0] A_RANGE0 = 12'h00C;
  localparam logic [11:0] A_TABLE_ADDR = 12'h024;
  localparam logic [11:0] A_CYCLES = 12'h038;

  localparam logic [31:0] ST_BUSY = 32'h01;
  localparam logic [31:0] ST_DONE = 32'h02;
  localparam logic [31:0] ST_OVERFLOW = 32'h04;
  localparam logic [31:0] ST_ABORTED = 32'h08;
  localparam logic [31:0] ST_READY = 32'h10;
  localparam logic [31:0] ST_REJECTED = 32'h20;

  localparam int OP_INSERT = 0;
  localparam int OP_READ = 3;

  localparam int CORE_RESET_CYCLES = 12;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int LATENCY = 6;
  localparam real HCLK_HALF_NS = 1.25;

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
  logic ahb_hready;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic [7:0] scan_out;

  // the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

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
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period = 1.119;
  real hclk_half = HCLK_HALF_NS;

  initial begin : clock_core
    int period_ps;
    int high_ps;
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    period_ps = int'(clk_period * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // the fabric clock can be slowed down by a test, which takes effect from its next edge
  initial begin : clock_fabric
    #0.37;
    forever begin
      #(hclk_half) hclk = ~hclk;
    end
  end

  // errors
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH ERROR t=%0.3fns %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3fns] %s", $realtime, message);
  endfunction

  // rule set of the interface: the set before a command and the set after it
  logic [7:0] rule_low[64][6];
  logic [7:0] rule_high[64][6];
  logic [63:0] set_before = '0;
  logic [63:0] set_after = '0;

  function automatic logic [6:0] classify(logic [47:0] key, logic [63:0] present);
    for (int r = 0; r < 64; r++) begin
      if (present[r]) begin
        bit inside_all;
        inside_all = 1'b1;
        for (int k = 0; k < 6; k++) begin
          if (key[47-8*k -: 8] < rule_low[r][k] || key[47-8*k -: 8] > rule_high[r][k]) inside_all = 1'b0;
        end
        if (inside_all) return {1'b1, 6'(r)};
      end
    end
    return 7'd0;
  endfunction

  function automatic logic [47:0] make_key(int c0, int c1, int c2, int c3, int c4, int c5);
    return {8'(c0), 8'(c1), 8'(c2), 8'(c3), 8'(c4), 8'(c5)};
  endfunction

  function automatic void set_rule(int rule, logic [7:0] low[6], logic [7:0] high[6]);
    for (int k = 0; k < 6; k++) begin
      rule_low[rule][k] = low[k];
      rule_high[rule][k] = high[k];
    end
  endfunction

  // core side: reset, lookups from a list of keys, and the result check
  typedef struct {
    longint cycle;
    logic [15:0] tag;
    logic [47:0] key;
    logic [6:0] first;
    logic [6:0] second;
  } lookup_t;

  lookup_t pending[$];
  logic [47:0] keys[$];
  int key_index = 0;
  int busy_cycles = 0;
  int idle_cycles = 0;
  int traffic_position = 0;
  bit traffic_on = 1'b0;
  int reset_left = CORE_RESET_CYCLES + 4;
  longint core_cycle = 0;
  longint last_lookup_cycle = 0;
  longint lookups_sent = 0;
  longint results_checked = 0;
  logic [15:0] next_tag = '0;

  always @(negedge clk) begin : core_side
    bit present_lookup;
    core_cycle++;

    // results of this cycle
    if (rst_n !== 1'b1) begin
      pending.delete();
    end else if (result_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail($sformatf("result tag %h with no lookup in flight", result_tag));
      end else begin
        lookup_t sent;
        sent = pending.pop_front();
        results_checked++;
        if (core_cycle - sent.cycle != LATENCY)
          fail($sformatf("tag %h took %0d cycles", sent.tag, core_cycle - sent.cycle));
        if (result_tag !== sent.tag) fail($sformatf("result tag %h, expected %h", result_tag, sent.tag));
        if ({result_hit, result_rule} !== sent.first && {result_hit, result_rule} !== sent.second)
          fail($sformatf("key %h gave hit %b rule %0d, expected hit %b rule %0d%s", sent.key, result_hit, result_rule,
                         sent.first[6], sent.first[5:0],
                         sent.first == sent.second ? "" : $sformatf(" or hit %b rule %0d", sent.second[6], sent.second[5:0])));
      end
    end else begin
      if (result_valid !== 1'b0 || result_hit !== 1'b0) fail("result_valid unknown or result_hit without result_valid");
      if (pending.size() > 0 && core_cycle - pending[0].cycle > LATENCY)
        fail($sformatf("no result for tag %h", pending[0].tag));
    end

    // reset
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    // next lookup
    present_lookup = traffic_on && keys.size() > 0 && traffic_position < busy_cycles;
    if (traffic_on) traffic_position = (traffic_position + 1) % (busy_cycles + idle_cycles);
    lookup_valid = present_lookup;
    if (present_lookup) begin
      lookup_t sent;
      lookup_key = keys[key_index];
      lookup_tag = next_tag;
      key_index = (key_index + 1) % keys.size();
      sent.cycle = core_cycle;
      sent.tag = next_tag;
      sent.key = lookup_key;
      sent.first = classify(lookup_key, set_before);
      sent.second = classify(lookup_key, set_after);
      if (rst_n === 1'b1) pending.push_back(sent);
      next_tag++;
      lookups_sent++;
      last_lookup_cycle = core_cycle;
    end
  end

  task automatic core_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // busy cycles with a lookup, then idle cycles without; set between the edges at which they are read
  task automatic traffic(int busy, int idle);
    @(posedge clk);
    busy_cycles = busy;
    idle_cycles = idle;
    traffic_position = 0;
    traffic_on = busy > 0;
  endtask

  task automatic drain_lookups();
    traffic(0, 1);
    core_cycles(LATENCY + 4);
  endtask

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    reset_left = cycles;
    core_cycles(cycles + 1);
  endtask

  // look up every key of the list once, with no command running
  task automatic sweep();
    int count;
    count = keys.size();
    @(posedge clk);
    key_index = 0;
    traffic(1, 0);
    core_cycles(count + 1);
    drain_lookups();
  endtask

  // fabric side: one AHB-Lite transfer at a time, driven at the falling edge
  task automatic bus(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                     output bit error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    error = 1'b0;
    if (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp !== 1'b1) fail($sformatf("address %h: wait state without ERROR", address));
      error = 1'b1;
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) error = 1'b1;
    @(posedge hclk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bus(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    bus(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(A_STATUS, status);
      polls++;
    end while ((status & ST_READY) == 0 && polls < 2000);
    if ((status & ST_READY) == 0) fail("READY never set after reset");
  endtask

  // the outcome bits alone, since bit 6 differs between revisions
  function automatic logic [31:0] outcome_bits(logic [31:0] status);
    return status & (ST_DONE | ST_OVERFLOW | ST_ABORTED | ST_REJECTED);
  endfunction

  task automatic wait_answer(output logic [31:0] status, input int poll_limit = 200000);
    int polls;
    polls = 0;
    do begin
      read_register(A_STATUS, status);
      polls++;
    end while ((status & ST_BUSY) != 0 && polls < poll_limit);
    if ((status & ST_BUSY) != 0) fail("command still busy");
    if ((status & ST_DONE) == 0) fail($sformatf("BUSY fell without DONE, STATUS %h", status));
    write_register(A_STATUS, ST_DONE);
  endtask

  task automatic write_ranges(int rule);
    for (int k = 0; k < 6; k++) write_register(A_RANGE0 + 12'(4 * k), {16'h0, rule_high[rule][k], rule_low[rule][k]});
  endtask

  // an insert that must end DONE, with lookups checked against both sets while it runs
  task automatic insert_rule(int rule, output logic [31:0] cycles);
    logic [31:0] status;
    write_ranges(rule);
    set_after = set_before;
    set_after[rule] = 1'b1;
    write_register(A_CMD, {18'h0, 6'(rule), 8'(OP_INSERT)});
    wait_answer(status);
    if (outcome_bits(status) != ST_DONE) begin
      fail($sformatf("insert of rule %0d: STATUS %h", rule, status));
      set_after = set_before;
    end
    set_before = set_after;
    read_register(A_CYCLES, cycles);
  endtask

  task automatic table_read(int macro, int word, output logic [31:0] status, output logic [31:0] cycles);
    write_register(A_TABLE_ADDR, {16'h0, 8'(word), 4'h0, 4'(macro)});
    write_register(A_CMD, 32'(OP_READ));
    wait_answer(status);
    read_register(A_CYCLES, cycles);
  endtask

  // both resets are low from time zero
  task automatic start_both();
    fabric_reset(FABRIC_RESET_CYCLES + 2);
    wait (reset_left == 0);
    core_cycles(2);
    wait_ready();
  endtask

  // a request still open when the core's initialization ends is answered ABORTED by the core and never runs.
  // At 400 MHz the fabric sees READY low long before the initialization ends and answers first, so the
  // fabric clock is slowed to a 4 us period over the core reset and the initialization.
  task automatic test_core_abort();
    logic [7:0] low[6];
    logic [7:0] high[6];
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] cycles_before;
    int rule;

    start_both();
    rule = 9;
    for (int k = 0; k < 6; k++) begin
      low[k] = 8'h00;
      high[k] = 8'hff;
    end
    low[0] = 8'h0a;
    high[0] = 8'h0a;
    set_rule(rule, low, high);
    for (int c5 = 0; c5 < 4; c5++) begin
      keys.push_back(make_key(10, 1, 2, 3, 4, c5));
      keys.push_back(make_key(11, 1, 2, 3, 4, c5));
    end

    for (int variant = 0; variant < 2; variant++) begin
      table_read(0, 1, status, cycles_before);
      if (cycles_before == 0) fail("a read command counted no cycles");
      write_ranges(rule);
      set_after = set_before;

      // the fabric clock slows from the edge that ends the CMD write's data phase
      fork
        begin
          write_register(A_CMD, {18'h0, 6'(rule), 8'(OP_INSERT)});
        end
        begin
          @(posedge hclk);
          @(negedge hclk);
          hclk_half = 2000.0;
        end
        begin
          // the core reset lowers ready before that edge, so the core sees the request only in reset
          @(posedge hclk);
          if (variant == 1) core_reset();
        end
      join
      if (variant == 0) begin
        // the core has started the insert when its reset comes
        core_cycles(40);
        core_reset();
      end
      core_cycles(1000);
      hclk_half = HCLK_HALF_NS;

      wait_answer(status);
      if (outcome_bits(status) != (ST_DONE | ST_ABORTED))
        fail($sformatf("case %0d: STATUS %h after a core reset with the request open, expected DONE and ABORTED",
                       variant, status));
      read_register(A_CYCLES, cycles);
      if (variant == 0 && cycles != 0) fail($sformatf("case 0: CYCLES %0d for a command the core aborted", cycles));
      if (variant == 1 && cycles != cycles_before)
        fail($sformatf("case 1: CYCLES %0d, expected the last command's %0d", cycles, cycles_before));
      note($sformatf("case %0d: STATUS %h, CYCLES %0d", variant, status, cycles));
      sweep();
    end

    // a command after the aborts runs normally
    insert_rule(rule, cycles);
    sweep();
    if (set_before != (64'd1 << rule)) fail("rule set not as expected");
  endtask

  // the cycle count crosses 65,536 while lookups in every cycle hold a table read
  task automatic test_long_command();
    logic [7:0] low[6];
    logic [7:0] high[6];
    logic [31:0] status;
    logic [31:0] cycles;
    longint request_cycle;
    longint expected;
    int hold_cycles;

    start_both();
    for (int k = 0; k < 6; k++) begin
      low[k] = 8'h00;
      high[k] = 8'hff;
    end
    high[0] = 8'h7f;
    set_rule(3, low, high);
    insert_rule(3, cycles);
    for (int i = 0; i < 16; i++) keys.push_back(make_key(i * 16 + 3, i, 2 * i, 3, 4, 5));

    hold_cycles = 70000;
    if ($value$plusargs("hold_cycles=%d", hold_cycles)) begin end
    traffic(1, 0);
    core_cycles(20);
    write_register(A_TABLE_ADDR, {16'h0, 8'd5, 8'd0});
    write_register(A_CMD, 32'(OP_READ));
    request_cycle = core_cycle;
    core_cycles(hold_cycles / 2);
    read_register(A_STATUS, status);
    if ((status & (ST_BUSY | ST_DONE)) != ST_BUSY) fail($sformatf("STATUS %h while lookups hold the read", status));
    core_cycles(hold_cycles / 2);
    drain_lookups();
    wait_answer(status);
    if (outcome_bits(status) != ST_DONE) fail($sformatf("read: STATUS %h", status));
    read_register(A_CYCLES, cycles);
    expected = last_lookup_cycle - request_cycle;
    note($sformatf("read held for %0d cycles of lookups: CYCLES %0d", expected, cycles));
    if (longint'(cycles) < expected - 8 || longint'(cycles) > expected + 16)
      fail($sformatf("CYCLES %0d, expected %0d to %0d", cycles, expected - 8, expected + 16));
  endtask

  // many classes in the VRF pair table (phase-1 table 2). Chunk-0 rules give several phase-2 classes that an
  // insert in the VRF leaves unchanged, and one rule per VRF cell adds one new pair class per insert. The
  // phase-3 words of the unchanged phase-2 classes then each hold one new entry, so whole-word writes follow
  // each other, and lookups in all but one cycle in sixteen keep the update queue full meanwhile.
  task automatic test_classes();
    logic [7:0] low[6];
    logic [7:0] high[6];
    logic [31:0] cycles;
    int chunk_rules;
    int vrf_cell_rules;
    int rule;

    start_both();
    chunk_rules = 6;
    vrf_cell_rules = 38;
    for (int c0 = 0; c0 <= chunk_rules + 1; c0++) begin
      for (int c4 = 0; c4 < 8; c4++) begin
        for (int c5 = 0; c5 < 7; c5++) keys.push_back(make_key(c0, 0, 0, 0, c4, c5));
      end
    end
    for (int c4 = 0; c4 < 8; c4++) begin
      for (int c5 = 0; c5 < 7; c5++) begin
        keys.push_back(make_key(250, 0, 0, 0, c4, c5));
        keys.push_back(make_key(250, 0, 1, 0, c4, c5));
      end
    end
    traffic(1, 7);

    for (rule = 0; rule < chunk_rules; rule++) begin
      for (int k = 0; k < 6; k++) begin
        low[k] = 8'h00;
        high[k] = 8'hff;
      end
      low[0] = 8'(rule + 1);
      high[0] = 8'(rule + 1);
      set_rule(rule, low, high);
      insert_rule(rule, cycles);
    end

    for (int vrf_cell = 0; vrf_cell < vrf_cell_rules; vrf_cell++) begin
      rule = chunk_rules + vrf_cell;
      low[0] = 8'd250;
      high[0] = 8'd250;
      for (int k = 1; k < 4; k++) begin
        low[k] = 8'h00;
        high[k] = 8'h00;
      end
      low[4] = 8'(vrf_cell / 6);
      high[4] = 8'(vrf_cell / 6);
      low[5] = 8'(vrf_cell % 6);
      high[5] = 8'(vrf_cell % 6);
      set_rule(rule, low, high);

      // the 17th and 33rd VRF pair classes each start a group of sixteen phase-3 slots
      if (vrf_cell == 15 || vrf_cell == 31) traffic(15, 1);
      insert_rule(rule, cycles);
      if (vrf_cell == 15 || vrf_cell == 31) begin
        drain_lookups();
        sweep();
        traffic(1, 7);
      end
    end

    drain_lookups();
    sweep();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "core_abort";
    note($sformatf("run %s, core clock %0.3f ns", test_name, clk_period));
    case (test_name)
      "core_abort": test_core_abort();
      "long_command": test_long_command();
      "classes": test_classes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain_lookups();
    note($sformatf("%0d lookups, %0d results checked, %0d errors", lookups_sent, results_checked, errors));
    if (errors == 0 && results_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    real limit_us;
    limit_us = 400.0;
    if ($value$plusargs("watchdog_us=%f", limit_us)) begin end
    #(limit_us * 1000.0);
    $display("BENCH ERROR watchdog: still running after %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
