`timescale 1ns/1ps

module banked_sram_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] wdata_narrow = '0;
  logic [127:0] wdata_wide = '0;
  logic [63:0] rdata_narrow;
  logic [127:0] rdata_wide;

  always #0.5 clk = ~clk;

  sram_256x64 dut_256x64 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata_narrow),
    .rdata(rdata_narrow)
  );

  sram_256x128 dut_256x128 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata_wide),
    .rdata(rdata_wide)
  );

  // reference tables and the word each output holds
  logic [63:0] table_narrow [256];
  logic [127:0] table_wide [256];
  logic [63:0] held_narrow;
  logic [127:0] held_wide;
  bit held_known = 1'b0;
  string held_from = "";

  // rising edges of every bank clock; wide banks in the order d0 low, d0 high, d1 low, d1 high
  int edges_narrow [2];
  int edges_wide [4];

  always @(posedge dut_256x64.u_cg_d0.gated_clk) edges_narrow[0]++;
  always @(posedge dut_256x64.u_cg_d1.gated_clk) edges_narrow[1]++;
  always @(posedge dut_256x128.u_cg_d0_low.gated_clk) edges_wide[0]++;
  always @(posedge dut_256x128.u_cg_d0_high.gated_clk) edges_wide[1]++;
  always @(posedge dut_256x128.u_cg_d1_low.gated_clk) edges_wide[2]++;
  always @(posedge dut_256x128.u_cg_d1_high.gated_clk) edges_wide[3]++;

  wire [1:0] bank_ce_narrow = {dut_256x64.u_bank_d1.ce_in, dut_256x64.u_bank_d0.ce_in};
  wire [3:0] bank_ce_wide = {dut_256x128.u_bank_d1_high.ce_in, dut_256x128.u_bank_d1_low.ce_in,
                             dut_256x128.u_bank_d0_high.ce_in, dut_256x128.u_bank_d0_low.ce_in};

  // failures by check; only the first few of each kind are printed
  string checks [5] = '{"access", "adjacent", "hold", "scan gates", "bank enable"};
  int failures [string];
  int printed [string];
  string section = "access";
  int cycles = 0;
  int reads = 0;
  int writes = 0;

  function automatic void fail(string check, string kind, string detail);
    string key = {check, ": ", kind};
    if (!failures.exists(check)) begin
      failures[check] = 0;
    end
    if (!printed.exists(key)) begin
      printed[key] = 0;
    end
    if (printed[key] < 5) begin
      $error("%s %s", key, detail);
      printed[key]++;
    end
    failures[check]++;
  endfunction

  function automatic logic [63:0] random_narrow();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // directed words: every word differs from every other, and each half of a wide word from the other
  function automatic logic [63:0] directed_word(logic [15:0] tag, logic [7:0] address);
    return {tag, address, ~address, $urandom};
  endfunction

  // inputs of the last rising edge, whose results are checked in the next cycle with that cycle's inputs applied
  bit last_enable = 1'b0;
  bit last_scan = 1'b0;
  logic [7:0] last_address = '0;
  string last_section = "access";

  function automatic void check_bank_enables();
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_ce_narrow[bank] !== (ce && addr[0] == bank)) begin
        fail("bank enable", "sram_256x64 ce_in", $sformatf("of bank d%0d %b with ce %b at %h", bank, bank_ce_narrow[bank],
                                                           ce, addr));
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_ce_wide[bank] !== (ce && addr[0] == bank / 2)) begin
        fail("bank enable", "sram_256x128 ce_in", $sformatf("of bank d%0d %s %b with ce %b at %h", bank / 2,
                                                            bank % 2 ? "high" : "low", bank_ce_wide[bank], ce, addr));
      end
    end
  endfunction

  function automatic void check_last_edge();
    string check = last_enable ? last_section : "hold";
    string origin = last_enable ? {"after ", held_from} : {"held since ", held_from};
    if (held_known && rdata_narrow !== held_narrow) begin
      fail(check, "sram_256x64 rdata", $sformatf("%h, expected %h, %s", rdata_narrow, held_narrow, origin));
    end
    if (held_known && rdata_wide !== held_wide) begin
      fail(check, "sram_256x128 rdata", $sformatf("%h, expected %h, %s", rdata_wide, held_wide, origin));
    end

    // an open gate gives exactly one rising edge a cycle
    check = last_enable && !last_scan ? "bank enable" : "scan gates";
    for (int bank = 0; bank < 2; bank++) begin
      if (edges_narrow[bank] != int'(last_scan || (last_enable && last_address[0] == bank))) begin
        fail(check, "sram_256x64 gate", $sformatf("d%0d %0d edges with scan_en %b ce %b at %h", bank, edges_narrow[bank],
                                                  last_scan, last_enable, last_address));
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (edges_wide[bank] != int'(last_scan || (last_enable && last_address[0] == bank / 2))) begin
        fail(check, "sram_256x128 gate", $sformatf("d%0d %s %0d edges with scan_en %b ce %b at %h", bank / 2,
                                                   bank % 2 ? "high" : "low", edges_wide[bank], last_scan, last_enable,
                                                   last_address));
      end
    end
  endfunction

  // one clock cycle: inputs 100 ps after the rising edge as from a register, the last edge's results checked at the
  // falling edge, the model updated at the next rising edge
  task automatic cycle(bit enable, bit write, logic [7:0] address, logic [63:0] narrow_word, logic [127:0] wide_word,
                       bit scan);
    ce = enable;
    we = write;
    addr = address;
    wdata_narrow = narrow_word;
    wdata_wide = wide_word;
    scan_en = scan;

    @(negedge clk);
    check_bank_enables();
    check_last_edge();
    edges_narrow = '{default: 0};
    edges_wide = '{default: 0};

    @(posedge clk);
    if (enable) begin
      held_narrow = table_narrow[address];
      held_wide = table_wide[address];
      held_known = 1'b1;
      held_from = $sformatf("%s at %h", write ? "write" : "read", address);
      if (write) begin
        table_narrow[address] = narrow_word;
        table_wide[address] = wide_word;
        writes++;
      end else begin
        reads++;
      end
    end else if (scan) begin
      held_known = 1'b0;
    end
    last_enable = enable;
    last_scan = scan;
    last_address = address;
    last_section = section;
    cycles++;
    #0.1;
  endtask

  task automatic read(logic [7:0] address, bit scan = 1'b0);
    cycle(1'b1, 1'b0, address, random_narrow(), random_wide(), scan);
  endtask

  task automatic write(logic [7:0] address, logic [63:0] narrow_word, logic [127:0] wide_word, bit scan = 1'b0);
    cycle(1'b1, 1'b1, address, narrow_word, wide_word, scan);
  endtask

  // ce low, with address, write enable and data moving
  task automatic idle(bit scan = 1'b0, int depth = -1);
    logic [7:0] address = 8'($urandom);
    if (depth >= 0) begin
      address[0] = depth[0];
    end
    cycle(1'b0, 1'($urandom), address, random_narrow(), random_wide(), scan);
  endtask

  // every address at both depths, both halves, directed and random
  task automatic access_checks();
    int order [256];
    section = "access";

    for (int a = 0; a < 256; a++) begin
      write(8'(a), directed_word(16'h6464, 8'(a)), {directed_word(16'h128f, 8'(a)), directed_word(16'h1280, 8'(a))});
    end
    for (int a = 0; a < 256; a++) begin
      read(8'(a));
    end

    for (int a = 255; a >= 0; a--) begin
      write(8'(a), ~directed_word(16'h6464, 8'(a)), ~{directed_word(16'h128f, 8'(a)), directed_word(16'h1280, 8'(a))});
    end
    foreach (order[i]) begin
      order[i] = i;
    end
    order.shuffle();
    foreach (order[i]) begin
      read(8'(order[i]));
    end

    for (int n = 0; n < 3000; n++) begin
      int pick = $urandom_range(9);
      logic [7:0] address = 8'($urandom);
      if (pick < 4) begin
        read(address);
      end else if (pick < 7) begin
        write(address, random_narrow(), random_wide());
      end else begin
        idle();
      end
    end
    for (int a = 0; a < 256; a++) begin
      read(8'(a));
    end
  endtask

  // a read and a write in adjacent cycles at different depths, in both orders
  task automatic adjacent_checks();
    section = "adjacent";
    for (int n = 0; n < 64; n++) begin
      bit read_first = n[0];
      bit read_depth = n[1];
      logic [7:0] read_address = {7'($urandom), read_depth};
      logic [7:0] write_address = {7'($urandom), ~read_depth};
      if (read_first) begin
        read(read_address);
        write(write_address, random_narrow(), random_wide());
      end else begin
        write(write_address, random_narrow(), random_wide());
        read(read_address);
      end
      read(write_address);
      read(read_address);
      if (n[2]) begin
        idle();
      end
    end

    // back to back, depths alternating
    for (int n = 0; n < 256; n++) begin
      logic [7:0] address = {7'($urandom), n[0] ^ n[3]};
      if ($urandom_range(1)) begin
        read(address);
      end else begin
        write(address, random_narrow(), random_wide());
      end
    end
  endtask

  // rdata holds through ce low while address, write enable and data move, then shows the old word of a write
  task automatic hold_checks();
    section = "hold";
    for (int n = 0; n < 64; n++) begin
      bit first_depth = n[0];
      logic [7:0] address = 8'($urandom);
      read({7'($urandom), first_depth});
      read({7'($urandom), ~first_depth});
      for (int i = 0; i < 2 + n % 6; i++) begin
        idle(1'b0, i % 2);
      end
      write(address, random_narrow(), random_wide());
      for (int i = 0; i < 2 + n % 5; i++) begin
        idle(1'b0, (i + 1) % 2);
      end
      read(address);
      read(address ^ 8'd1);
    end
  endtask

  // scan_en opens every gate with ce low, and no gate opens with both low
  task automatic scan_checks();
    section = "scan gates";
    repeat (8) idle(1'b0);
    repeat (8) idle(1'b1);
    for (int n = 0; n < 32; n++) begin
      idle(1'($urandom), n % 2);
    end
    repeat (16) read(8'($urandom), 1'b1);
    repeat (4) idle(1'b1);
    read(8'($urandom));
    repeat (4) idle(1'b0);
  endtask

  // one bank of a 256x64 table and both halves of one depth of a 256x128 table take an access, also with scan_en
  task automatic bank_enable_checks();
    section = "bank enable";
    for (int n = 0; n < 256; n++) begin
      logic [7:0] address = 8'($urandom);
      if ($urandom_range(1)) begin
        read(address);
      end else begin
        write(address, random_narrow(), random_wide());
      end
    end
    for (int n = 0; n < 64; n++) begin
      logic [7:0] address = 8'($urandom);
      write(address, random_narrow(), random_wide(), 1'b1);
      read(address ^ 8'd1, 1'b1);
      read(address, n[0]);
      if (n[1]) begin
        idle(1'b1);
      end
    end
    for (int a = 0; a < 256; a++) begin
      read(8'(a));
    end
  endtask

  initial begin
    static int seed = 1;
    static int total = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);
    @(posedge clk);
    #0.1;
    repeat (4) idle();

    access_checks();
    adjacent_checks();
    hold_checks();
    scan_checks();
    bank_enable_checks();
    repeat (2) idle();

    $display("cycles %0d, reads %0d, writes %0d", cycles, reads, writes);
    foreach (checks[i]) begin
      int count;
      count = failures.exists(checks[i]) ? failures[checks[i]] : 0;
      $display("%s: %0d failures", checks[i], count);
      total += count;
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
