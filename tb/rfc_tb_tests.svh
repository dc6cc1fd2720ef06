  // shared steps

  task bring_up();
    while (core_reset_left != 0 || fabric_reset_left != 0) fabric_cycles(1);
    fabric_cycles(2);
    wait_ready();
  endtask

  function bounds_t fill(logic [7:0] value);
    return all_chunks(value);
  endfunction

  // Rule r of the dense set takes value block a in chunks 0, 2, 4 and block b
  // in chunks 1, 3, 5, with (a, b) different for every rule. Each chunk then
  // has 30 blocks in use plus the uncovered values (31 classes), and each
  // phase-1 table and the phase-2 table one class per rule plus the empty one.
  function void dense_rule(int r, output bounds_t low, output bounds_t high);
    int a;
    int b;
    a = r % 30;
    b = (r % 30 + r / 30) % 30;
    for (int k = 0; k < 6; k++) begin
      if (k % 2 == 0) begin
        low[k] = 8'(8 * a + 1);
        high[k] = 8'(8 * a + 6);
      end else begin
        low[k] = 8'(255 - 8 * b - 6);
        high[k] = 8'(255 - 8 * b - 1);
      end
    end
  endfunction

  function string counts_text(RuleSet s);
    int counts[10];
    string text;
    class_counts(s, counts);
    text = "";
    for (int t = 0; t < 10; t++) text = {text, $sformatf(" %0d", counts[t])};
    return text;
  endfunction

  function void model_ranges(int chunk0, int chunk1, output bounds_t low, output bounds_t high);
    low = fill(8'h00);
    high = fill(8'hff);
    if (chunk0 == 1) low[0] = 8'h80;
    if (chunk0 == 0) high[0] = 8'h7f;
    if (chunk1 == 1) low[1] = 8'h80;
    if (chunk1 == 0) high[1] = 8'h7f;
  endfunction

  task traffic_fixed_rate(logic [47:0] key, int rate);
    core_cycles(1);
    fixed_key = key;
    traffic_rate = rate;
    traffic_keys = KEY_FIXED;
    traffic_mode = TRAFFIC_RATE;
  endtask

  task traffic_fixed(logic [47:0] key, logic [15:0] pattern, int length);
    core_cycles(1);
    fixed_key = key;
    traffic_bits = pattern;
    traffic_length = length;
    traffic_position = 0;
    traffic_keys = KEY_FIXED;
    traffic_mode = TRAFFIC_PATTERN;
  endtask

  // results of chosen lookups, by tag
  bit capture_on = 1'b0;
  answer_t captured[logic [15:0]];

  // probe keys sent one per cycle with no other traffic; answers by key order
  task probe(logic [47:0] keys[$], output answer_t answers[$]);
    logic [15:0] first_tag;
    int saved_mode;
    int saved_rate;
    int saved_key_mode;
    saved_mode = traffic_mode;
    saved_rate = traffic_rate;
    saved_key_mode = traffic_keys;
    traffic_off();
    core_cycles(8);
    captured.delete();
    capture_on = 1'b1;
    first_tag = next_tag;
    foreach (keys[i]) begin
      core_cycles(1);
      fixed_key = keys[i];
      traffic_keys = KEY_FIXED;
      traffic_mode = TRAFFIC_RATE;
      traffic_rate = 100;
    end
    core_cycles(1);
    traffic_mode = TRAFFIC_OFF;
    core_cycles(10);
    capture_on = 1'b0;
    answers.delete();
    foreach (keys[i]) begin
      logic [15:0] tag;
      tag = first_tag + 16'(i);
      if (!captured.exists(tag)) begin
        fail($sformatf("probe key %h: no result captured", keys[i]));
        answers.push_back('0);
      end else begin
        answers.push_back(captured[tag]);
      end
    end
    traffic_rate = saved_rate;
    traffic_keys = saved_key_mode;
    traffic_mode = saved_mode;
  endtask

  function void probe_keys(RuleSet s, int count, ref logic [47:0] keys[$]);
    keys.delete();
    for (int i = 0; i < count; i++) keys.push_back(traffic_key(s, s));
  endfunction

  task same_answers(answer_t answers_old[$], answer_t answers_new[$], logic [47:0] keys[$], string what);
    checks++;
    foreach (answers_old[i]) begin
      if (answers_old[i] !== answers_new[i])
        fail($sformatf("%s: key %h answered %s before, %s after", what, keys[i], answer_text(answers_old[i]), answer_text(answers_new[i])));
    end
  endtask

  // workload: full-load traffic, the densest rule set, worst-case walks

  task run_workload();
    bounds_t low;
    bounds_t high;
    int outcome;
    longint insert_cycles;
    longint delete_cycles;
    logic [31:0] insert_count;
    logic [31:0] delete_count;
    longint update_max;

    bring_up();
    enable_irq();
    traffic(TRAFFIC_RATE, 67);

    for (int r = 0; r < 62; r++) begin
      dense_rule(r, low, high);
      insert_rule(r, low, high);
    end
    note($sformatf("dense set: classes per table%s", counts_text(rules)));

    // the insert fills every table to its last free ID
    dense_rule(62, low, high);
    command(OP_INSERT, 62, low, high, OUT_DONE, 1'b1, outcome);
    insert_cycles = cmd_measured;
    read_ok(A_CYCLES, insert_count);
    note($sformatf("worst insert: %0d core cycles from CMD to DONE, CYCLES %0d, classes%s",
                   insert_cycles, insert_count, counts_text(rules)));

    // one lookup per cycle
    traffic(TRAFFIC_RATE, 100);
    core_cycles(3000);
    traffic(TRAFFIC_RATE, 67);
    core_cycles(20);

    command(OP_DELETE, 62, '0, '0, OUT_DONE, 1'b1, outcome);
    delete_cycles = cmd_measured;
    read_ok(A_CYCLES, delete_count);
    note($sformatf("worst delete: %0d core cycles from CMD to DONE, CYCLES %0d", delete_cycles, delete_count));

    checks++;
    if (insert_count == 0 || longint'(insert_count) > insert_cycles || delete_count == 0 || longint'(delete_count) > delete_cycles)
      fail("CYCLES does not fit the measured command times");

    drain_lookups();
    update_max = (insert_cycles > delete_cycles) ? insert_cycles : delete_cycles;
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE update_max_cycles %0d", update_max);
    $display("FIGURE peak_lookups_per_cycle %0.2f", real'(peak_in_window) / real'(window_cycles));
    if (update_max > 40000) fail($sformatf("worst-case update took %0d core cycles, above 40,000", update_max));
    summary = $sformatf(" insert=%0d delete=%0d cycles_reg=%0d/%0d", insert_cycles, delete_cycles, insert_count, delete_count);
  endtask

  // consistency: before-or-after answers during walks

  function void random_ranges(output bounds_t low, output bounds_t high);
    for (int k = 0; k < 6; k++) begin
      int a;
      int b;
      case ($urandom_range(9))
        0, 1, 2, 3: begin
          low[k] = 8'h00;
          high[k] = 8'hff;
        end
        4, 5, 6: begin
          a = $urandom_range(255);
          b = $urandom_range(255);
          low[k] = 8'((a < b) ? a : b);
          high[k] = 8'((a < b) ? b : a);
        end
        default: begin
          a = $urandom_range(250);
          low[k] = 8'(a);
          high[k] = 8'(a + $urandom_range(5));
        end
      endcase
    end
  endfunction

  task run_consistency();
    logic [47:0] key;
    bounds_t low;
    bounds_t high;
    int present[$];
    int r;

    bring_up();
    enable_irq();

    // insert, delete and re-insert with key 0x05 in every chunk; one idle
    // slot in three lets the walks proceed
    key = 48'h050505050505;
    traffic_fixed(key, 16'b011, 3);
    core_cycles(40);
    insert_rule(0, fill(8'd0), fill(8'd127));
    core_cycles(40);
    delete_rule(0);
    core_cycles(40);
    insert_rule(5, fill(8'd200), fill(8'd255));
    core_cycles(40);
    traffic_pattern(16'b011, 3);
    core_cycles(40);
    clear_rules();

    // three inserts; the last one moves both chunk classes of K at once
    key = 48'h80ffffffffff;
    traffic_fixed(key, 16'b011, 3);
    core_cycles(40);
    low = fill(8'hff);
    high = fill(8'hff);
    low[0] = 8'h80;
    high[0] = 8'h80;
    insert_rule(1, low, high);
    low = fill(8'h00);
    high = fill(8'hff);
    high[0] = 8'h80;
    low[1] = 8'hf0;
    insert_rule(2, low, high);
    low = fill(8'hff);
    high = fill(8'hff);
    low[0] = 8'h80;
    high[0] = 8'h80;
    insert_rule(0, low, high);
    core_cycles(40);
    delete_rule(0);
    delete_rule(1);
    core_cycles(40);

    // walk model counterexamples: value 0 of a model chunk is 0x00 to 0x7f,
    // value 1 is 0x80 to 0xff, and chunks 2 to 5 are full ranges
    key = 48'h008000000000;
    traffic_fixed(key, 16'b011, 3);
    model_ranges(0, 1, low, high);
    insert_rule(0, low, high);
    delete_rule(0);
    model_ranges(1, 0, low, high);
    insert_rule(1, low, high);
    delete_rule(1);

    // the rest under dense lookups of one key, so that slots are scarce while
    // the switch runs and while the last phase-3 words wait in the queue
    for (int run = 0; run < 4; run++) begin
      int w;
      int rate;
      w = (run < 2) ? run + 2 : 4;
      rate = (run == 2) ? 95 : 85;
      if (run == 2) w = 3;
      key = (w == 3) ? 48'h000000000000 : 48'h008000000000;
      traffic_fixed_rate(key, rate);
      case (w)
        2: model_ranges(0, 2, low, high);
        3: model_ranges(2, 0, low, high);
        default: model_ranges(2, 2, low, high);
      endcase
      insert_rule(0, low, high);
      note($sformatf("walk case W%0d at %0d%% lookups: insert took %0d cycles", w, rate, shadow_cycles));
      traffic_fixed_rate(key, 67);
      delete_rule(0);
    end

    // random walks under random traffic
    traffic(TRAFFIC_RATE, 67);
    present.delete();
    present.push_back(2);
    for (int i = 0; i < 10; i++) begin
      if (present.size() > 0 && $urandom_range(3) == 0) begin
        int j;
        j = $urandom_range(present.size() - 1);
        delete_rule(present[j]);
        present.delete(j);
      end else begin
        r = $urandom_range(63);
        random_ranges(low, high);
        insert_rule(r, low, high);
        if (rules.present[r]) begin
          bit known;
          known = 1'b0;
          foreach (present[j]) if (present[j] == r) known = 1'b1;
          if (!known) present.push_back(r);
        end
      end
    end
    clear_rules();
    core_cycles(100);
    summary = $sformatf(" before_or_after=%0d after=%0d", both_answers_seen, after_answers_seen);
  endtask

  // resets

  bit first_probe_armed = 1'b0;
  logic [15:0] first_probe_tag = '0;
  bit first_probe_seen = 1'b0;
  bit core_prev_reset = 1'b1;

  task expect_first_lookup_taken(string what);
    core_cycles(10);
    checks++;
    if (!first_probe_seen) fail($sformatf("%s: the lookup in the first cycle after rst_n rose got no result", what));
    first_probe_seen = 1'b0;
  endtask

  task expect_first_transfer(response_t r);
    checks++;
    if (r.cycle != fabric_release_cycle + ((r.status == BUS_ERROR) ? 2 : 1))
      fail($sformatf("transfer held over a fabric reset ended its data phase in fabric cycle %0d, released in %0d",
                     r.cycle, fabric_release_cycle));
  endtask

  // a transfer that waits through the fabric reset and goes out in the first
  // cycle after release
  task fabric_reset_then(transfer_t x, output response_t r, input int cycles = 4);
    int id;
    fabric_cycles(1);
    fabric_reset_left = cycles;
    fabric_resets++;
    x.hold_reset = 1'b1;
    ahb_push(x, id);
    fabric_cycles(cycles + 1);
    shadow_reset();
    ahb_wait(id, r);
    expect_first_transfer(r);
  endtask

  task expect_ready_low(string what);
    logic [31:0] status;
    bit seen;
    seen = 1'b0;
    for (int i = 0; i < 20 && !seen; i++) begin
      read_status(status);
      if (!(status & ST_READY)) seen = 1'b1;
    end
    checks++;
    if (!seen) fail($sformatf("%s: READY never read 0 after the core reset", what));
  endtask

  task expect_status(logic [31:0] want, logic [31:0] mask, string what);
    expect_read(A_STATUS, want, mask, what);
  endtask

  task run_resets();
    logic [47:0] key_a;
    bounds_t low_a;
    bounds_t high_a;
    bounds_t low_b;
    bounds_t high_b;
    response_t r;
    logic [31:0] status;
    bit accepted;
    int outcome;
    int id;

    // random start: resets from time zero at the minimum length, a lookup
    // every cycle and a CTRL write held across the release
    traffic_mode = TRAFFIC_RATE;
    traffic_rate = 100;
    traffic_keys = KEY_RANDOM;
    begin
      transfer_t x;
      x = make_transfer(1'b1, A_CTRL, 32'h1);
      x.hold_reset = 1'b1;
      ahb_push(x, id);
      x = make_transfer(1'b0, A_STATUS, '0);
      x.hold_reset = 1'b1;
      ahb_push(x, id);
    end
    ahb_wait(id - 1, r);
    expect_first_transfer(r);
    if (r.status != BUS_OKAY) fail($sformatf("first CTRL write after reset: response %0d", r.status));
    ahb_wait(id, r);
    checks++;
    if (r.status != BUS_OKAY || (r.rdata & (ST_READY | ST_BUSY)) != ST_BUSY)
      fail($sformatf("STATUS just after both resets: %h, expected BUSY and not READY", r.rdata));
    shadow_ctrl = 32'h1;
    expect_first_lookup_taken("start");
    traffic(TRAFFIC_RATE, 67);
    wait_ready();
    expect_read(A_CTRL, 32'h1, 32'hffffffff, "CTRL written in the first cycle after hresetn");

    // rule A, hit by key_a
    low_a = fill(8'h10);
    high_a = fill(8'h3f);
    key_a = 48'h202020202020;
    low_b = fill(8'h00);
    high_b = fill(8'h7f);
    insert_rule(20, low_a, high_a);

    // core reset alone in mid-traffic
    write_ok(A_RANGE0 + 12'd12, 32'h0000_3412);
    write_ok(A_TABLE_ADDR, 32'h0000_2a0b);
    traffic(TRAFFIC_RATE, 100, KEY_TRAFFIC);
    core_cycles(30);
    core_reset();
    expect_first_lookup_taken("core reset in traffic");
    traffic(TRAFFIC_RATE, 67);
    expect_ready_low("core reset in traffic");
    expect_error(make_transfer(1'b1, A_CMD, 32'h0000_1400), "CMD while READY is 0");
    wait_ready();
    check_registers("after a core reset alone");

    // core reset alone in mid-walk
    insert_rule(20, low_a, high_a);
    cmd_start(OP_INSERT, 21, low_b, high_b, -1, 1'b1, accepted);
    core_cycles(300);
    expect_status(ST_BUSY, ST_BUSY | ST_DONE, "walk running");
    core_reset();
    cmd_finish(1'b1, outcome);
    checks++;
    if (outcome != OUT_ABORTED) fail($sformatf("walk cut by a core reset answered %s, expected ABORTED", outcome_name(outcome)));
    wait_ready();

    // fabric reset alone in mid-traffic, with a transfer in the first cycle after release
    insert_rule(20, low_a, high_a);
    write_ok(A_RANGE0 + 12'd4, 32'h0000_5566);
    traffic(TRAFFIC_RATE, 67);
    fabric_reset_then(make_transfer(1'b1, A_CTRL, 32'h1), r);
    if (r.status != BUS_OKAY) fail("CTRL write in the first cycle after hresetn");
    else shadow_ctrl = 32'h1;
    wait_ready();
    check_registers("after a fabric reset alone");

    // fabric reset alone in mid-walk: the walk finishes, its outcome is dropped
    cmd_start(OP_INSERT, 21, low_b, high_b, -1, 1'b1, accepted);
    core_cycles(300);
    fabric_reset_then(make_transfer(1'b1, A_CMD, 32'h0000_1401), r);
    checks++;
    if (r.status != BUS_ERROR) fail("CMD accepted in the first cycle after a fabric reset during a walk");
    expect_status(ST_BUSY, ST_BUSY, "BUSY after a fabric reset during a walk");
    wait_ready();
    close_window(OUT_DONE);
    expect_status(32'h10, 32'h3f, "STATUS once the walk is seen idle");
    checks++;
    if (irq !== 1'b0) fail("irq after a dropped outcome");
    enable_irq();
    delete_rule(21);

    // both resets together in mid-walk
    cmd_start(OP_INSERT, 22, low_b, high_b, -1, 1'b1, accepted);
    core_cycles(300);
    fork
      core_reset();
      fabric_reset(4);
    join
    expect_status(ST_BUSY, ST_BUSY | ST_READY | ST_DONE, "both resets: BUSY, not READY");
    wait_ready();
    check_registers("after both resets");
    enable_irq();

    // core reset at each cycle offset of a lookup stream
    for (int offset = 0; offset < 7; offset++) begin
      insert_rule(20, low_a, high_a);
      traffic_fixed(key_a, 16'hffff, 16);
      core_cycles(offset);
      core_reset();
      expect_first_lookup_taken($sformatf("core reset at stream offset %0d", offset));
      traffic_fixed(key_a, 16'b011, 3);
      wait_ready();
    end

    // fabric reset 5,000 cycles into a walk, then a command
    traffic(TRAFFIC_RATE, 67);
    insert_rule(20, low_a, high_a);
    traffic(TRAFFIC_RATE, 100);
    cmd_start(OP_INSERT, 23, low_b, high_b, -1, 1'b1, accepted);
    core_cycles(5000);
    expect_status(ST_BUSY, ST_BUSY | ST_DONE, "walk still running at cycle 5,000");
    fabric_reset_then(make_transfer(1'b1, A_CMD, 32'h0000_1401), r);
    checks++;
    if (r.status != BUS_ERROR) fail("delete accepted right after a fabric reset in mid-walk");
    traffic(TRAFFIC_RATE, 67);
    wait_ready();
    close_window(OUT_DONE);
    enable_irq();
    begin
      logic [31:0] count;
      delete_rule(23);
      read_ok(A_CYCLES, count);
      checks++;
      if (count < 1000) fail($sformatf("delete after a fabric reset took %0d cycles, too few for a walk", count));
    end

    // handshake case H2: command A, a fabric reset of exactly four cycles
    // from the next cycle, then B from the first cycle after it. B is
    // refused until idle is seen, A runs whole and its result is dropped.
    cmd_start(OP_INSERT, 24, low_b, high_b, -1, 1'b1, accepted);
    fabric_reset_left = FABRIC_RESET_CYCLES;
    fabric_resets++;
    begin
      transfer_t x;
      int refused;
      x = make_transfer(1'b1, A_CMD, 32'h0000_1401);
      x.hold_reset = 1'b1;
      ahb_push(x, id);
      ahb_wait(id, r);
      expect_first_transfer(r);
      shadow_reset();
      refused = 0;
      while (r.status == BUS_ERROR && refused < 20000) begin
        refused++;
        if (refused % 16 == 0) expect_status(32'h0, ST_DONE, "DONE while the walk of a dropped command runs");
        ahb_transfer(make_transfer(1'b1, A_CMD, 32'h0000_1401), r);
      end
      checks++;
      if (refused == 0 || r.status != BUS_OKAY)
        fail($sformatf("H2: B refused %0d times, last response %0d", refused, r.status));
    end

    // B was taken at the edge after this data phase, so A has finished
    close_window(OUT_DONE);
    cmd_op = OP_DELETE;
    cmd_rule = 20;
    cmd_predicted = predict(rules, OP_DELETE, 20, '0, '0, class_rows, window_after);
    window_before = rules;
    window_clear = 1'b0;
    window_open_time = cmd_accept_time;
    window_active = 1'b1;
    cmd_core_resets = core_resets;
    cmd_irq_rises = irq_rises;
    cmd_started = cmd_accept_time;
    shadow_cmd = 32'h0000_1401;
    cmd_finish(1'b0, outcome);
    enable_irq();
    delete_rule(24);

    // handshake case H3: a second core reset just after the initialization
    // ends, with CMD writes running until READY is back
    run_h3();
    core_cycles(50);
  endtask

  // Measure when a CMD write is first taken after a core reset, then sweep
  // a second reset over the cycles before that point. Every command taken
  // on a stale READY must be answered ABORTED once and never run.
  task run_h3();
    longint release_ps;
    longint accept_cycles;
    bounds_t low;
    bounds_t high;
    int rounds;
    int aborted;
    low = fill(8'h30);
    high = fill(8'h3f);
    // a fixed pattern keeps the initialization the same length in every round
    traffic_fixed(48'h343434343434, 16'b0001, 4);
    write_ranges(low, high);

    core_reset();
    release_ps = now_ps();
    h3_stream(1'b1, low, high, aborted);
    accept_cycles = (cmd_accept_time - release_ps) / clk_period_ps;
    note($sformatf("H3: a CMD write is first taken %0d core cycles after rst_n rises", accept_cycles));

    rounds = 0;
    aborted = 0;
    for (longint delay = accept_cycles - 20; delay <= accept_cycles + 2; delay++) begin
      int count;
      core_reset();
      fork
        begin
          core_cycles(int'(delay));
          core_reset_left = CORE_RESET_CYCLES;
          core_resets++;
        end
        h3_stream(1'b0, low, high, count);
      join
      aborted += count;
      rounds++;
    end
    checks++;
    if (aborted == 0) fail("H3: no round took a command on a stale READY");
    summary = $sformatf(" h3_rounds=%0d h3_aborted=%0d", rounds, aborted);
  endtask

  // CMD writes of an insert (a read when calibrating) until one is taken,
  // or until READY is back after the second reset
  task h3_stream(bit calibrate, bounds_t low, bounds_t high, output int aborted);
    int writes;
    int start_resets;
    int rises;
    int response;
    int outcome;
    logic [31:0] status;
    logic [31:0] command;
    bit seen_low;
    aborted = 0;
    writes = 0;
    start_resets = core_resets;
    command = calibrate ? 32'h0000_0003 : 32'h0000_1e00;
    seen_low = 1'b0;
    while (writes < 4000) begin
      if (!calibrate && core_resets != start_resets) begin
        read_status(status);
        if (!(status & ST_READY)) seen_low = 1'b1;
        if (seen_low && (status & ST_READY) && !(status & ST_BUSY)) break;
      end
      if (!calibrate && !window_active) begin
        window_before = rules;
        window_after = with_rule(rules, 30, low, high);
        window_clear = 1'b0;
        window_open_time = 64'h7fff_ffff_ffff_ffff;
        window_active = 1'b1;
      end
      rises = irq_rises;
      reg_write(A_CMD, command, response);
      writes++;
      if (response == BUS_OKAY) begin
        while (irq_rises == rises && writes < 4000) begin
          fabric_cycles(4);
          writes++;
        end
        read_status(status);
        outcome = outcome_of_status(status);
        checks++;
        if (calibrate && outcome != OUT_DONE) fail($sformatf("H3: read answered with STATUS %h", status));
        // a command taken before READY was seen low is answered ABORTED,
        // and one taken once READY is back runs
        if (!calibrate && !seen_low && outcome != OUT_ABORTED)
          fail($sformatf("H3: command taken around a core reset answered %s, expected ABORTED", outcome_name(outcome)));
        if (!calibrate && seen_low && outcome != OUT_DONE)
          fail($sformatf("H3: command taken after READY returned answered %s", outcome_name(outcome)));
        if (outcome == OUT_ABORTED) aborted++;
        if (outcome == OUT_DONE && window_active) close_window(OUT_DONE);
        window_active = 1'b0;
        write_ok(A_STATUS, ST_DONE);
        if (calibrate || seen_low) break;
      end
    end
    window_active = 1'b0;
    rises = irq_rises;
    core_cycles(100);
    checks++;
    if (irq_rises != rises) fail("H3: an answer with no command open");
    if (verbose) note($sformatf("H3 round: %0d writes, %0d aborted", writes, aborted));
    if (rules.present[30]) delete_rule(30);
  endtask

  // reset sweep across the command handshake

  task run_handshake();
    logic [31:0] status;
    logic [127:0] data;
    bit accepted;
    int outcome;
    int rounds;

    bring_up();
    enable_irq();
    traffic(TRAFFIC_RATE, 33);
    rounds = 0;

    for (int kind = 0; kind < 3; kind++) begin
      int last;
      last = (kind == 0) ? 30 : 14;
      for (int offset = 0; offset <= last; offset++) begin
        write_ok(A_TABLE_ADDR, 32'h0000_e00b);
        cmd_start(OP_READ, 0, '0, '0, OUT_DONE, 1'b1, accepted);
        fabric_cycles(1);
        if (kind == 0) begin
          core_cycles(offset);
          core_reset();
        end else if (kind == 1) begin
          fabric_cycles(offset);
          fabric_reset(4);
        end else begin
          fabric_cycles(offset);
          fork
            core_reset();
            fabric_reset(4);
          join
        end
        wait_ready();
        read_status(status);
        checks++;
        if (kind == 0) begin
          outcome = outcome_of_status(status);
          if (!(status & ST_DONE) || (outcome != OUT_DONE && outcome != OUT_ABORTED))
            fail($sformatf("core reset %0d cycles after CMD: STATUS %h, expected DONE with ABORTED or a result", offset, status));
          write_ok(A_STATUS, ST_DONE);
        end else if (status & ST_DONE) begin
          fail($sformatf("fabric reset %0d cycles after CMD: STATUS %h, the outcome should be dropped", offset, status));
          write_ok(A_STATUS, ST_DONE);
        end
        if (kind != 0) enable_irq();

        // the next command must run and answer with its own data
        read_table(11, 225, data, outcome);
        checks++;
        if (outcome != OUT_DONE || data !== 128'h1)
          fail($sformatf("read after reset kind %0d offset %0d: %s data %h, expected bitmap_a word 225 = 1", kind, offset,
                         outcome_name(outcome), data));
        rounds++;
      end
    end

    // core reset just before a CMD write
    for (int offset = 0; offset < 6; offset++) begin
      response_t r;
      write_ok(A_TABLE_ADDR, 32'h0000_e00b);
      core_cycles(1);
      core_reset_left = CORE_RESET_CYCLES;
      core_resets++;
      fabric_cycles(offset);
      cmd_irq_rises = irq_rises;
      ahb_transfer(make_transfer(1'b1, A_CMD, 32'h3), r);
      checks++;
      if (r.status == BUS_OKAY) begin
        shadow_cmd = 32'h3;
        cmd_core_resets = core_resets - 1;
        cmd_op = OP_READ;
        cmd_predicted = OUT_ABORTED;
        cmd_started = cmd_accept_time;
        cmd_finish(1'b1, outcome);
        if (outcome != OUT_ABORTED) fail($sformatf("CMD %0d cycles into a core reset answered %s, expected ABORTED", offset, outcome_name(outcome)));
      end else if (r.status != BUS_ERROR) begin
        fail("CMD during a core reset: no response");
      end
      wait_ready();
      read_table(11, 225, data, outcome);
      if (outcome != OUT_DONE || data !== 128'h1) fail($sformatf("read after CMD in core reset: %s %h", outcome_name(outcome), data));
      rounds++;
    end
    summary = $sformatf(" rounds=%0d", rounds);
  endtask

  // overflow and capacity

  task run_overflow();
    bounds_t low;
    bounds_t high;
    logic [47:0] keys[$];
    answer_t answers_old[$];
    answer_t answers_new[$];
    int counts[10];
    int live[10];
    int fresh[10];
    int t;

    bring_up();
    enable_irq();
    traffic(TRAFFIC_RATE, 67);

    // a chain of overlapping ranges in chunk 0 adds two classes per rule
    // (30 with 15 rules), and a point rule the 31st
    for (int r = 0; r < 16; r++) begin
      chain_rule(r, low, high);
      insert_rule(r, low, high, OUT_DONE);
    end
    class_counts(rules, counts);
    checks++;
    if (counts[0] != 31) fail($sformatf("bench set-up: chunk 0 has %0d classes, expected 31", counts[0]));

    // two new classes on consecutive candidates (values 109 and 110) with one free ID
    probe_keys(rules, 40, keys);
    probe(keys, answers_old);
    low = fill(8'h00);
    high = fill(8'hff);
    low[0] = 8'd109;
    high[0] = 8'd110;
    insert_rule(40, low, high, OUT_OVERFLOW);
    probe(keys, answers_new);
    same_answers(answers_old, answers_new, keys, "after an overflow in chunk 0");

    // one new class with one free ID fits
    low[0] = 8'd110;
    high[0] = 8'd110;
    insert_rule(40, low, high, OUT_DONE);
    delete_rule(40, OUT_DONE);

    // reload by clear and re-insert, leaving out the point rule
    clear_rules();
    for (int r = 0; r < 15; r++) begin
      chain_rule(r, low, high);
      insert_rule(r, low, high, OUT_DONE);
    end
    low = fill(8'h00);
    high = fill(8'hff);
    low[0] = 8'd109;
    high[0] = 8'd110;
    insert_rule(40, low, high, OUT_DONE);

    // nested ranges in chunks 2 and 3 run phase-1 table 1 out of IDs
    clear_rules();
    for (int r = 0; r < 10; r++) begin
      low = fill(8'h00);
      high = fill(8'hff);
      low[2] = 8'(8 * r);
      high[3] = 8'(8 * r + 7);
      insert_rule(r, low, high, OUT_DONE);
    end
    low = fill(8'h00);
    high = fill(8'hff);
    low[2] = 8'd80;
    high[3] = 8'd87;
    t = first_overflow(rules, with_rule(rules, 10, low, high), class_rows, live, fresh);
    checks++;
    if (t != 7) fail($sformatf("bench set-up: the nested insert overflows %s, expected p1 table 1", (t < 0) ? "nothing" : table_name(t)));
    note($sformatf("nested insert: p1 table 1 holds %0d classes and needs %0d more", live[7], fresh[7]));
    probe_keys(rules, 40, keys);
    probe(keys, answers_old);
    insert_rule(10, low, high, OUT_OVERFLOW);
    probe(keys, answers_new);
    same_answers(answers_old, answers_new, keys, "after an overflow in p1 table 1");

    // whole-chunk and empty ranges
    clear_rules();
    insert_rule(3, fill(8'h00), fill(8'hff), OUT_DONE);
    low = fill(8'h00);
    high = fill(8'hff);
    low[2] = 8'h90;
    high[2] = 8'h10;
    insert_rule(1, low, high, OUT_DONE);
    low = fill(8'h00);
    high = fill(8'hff);
    low[4] = 8'h41;
    high[4] = 8'h41;
    insert_rule(2, low, high, OUT_DONE);
    probe_keys(rules, 20, keys);
    keys.push_back(48'h000000000000);
    keys.push_back(48'hffffffffffff);
    keys.push_back(48'h000000004100);
    probe(keys, answers_old);

    // rejected commands change nothing
    begin
      logic [127:0] words_before[$];
      logic [127:0] words_after[$];
      logic [127:0] data;
      int outcome;
      for (int w = 224; w < 244; w++) begin
        read_table(11, w, data, outcome);
        words_before.push_back(data);
        read_table(12, w, data, outcome);
        words_before.push_back(data);
      end
      for (int w = 0; w < 64; w += 8) begin
        read_table(2, w, data, outcome);
        words_before.push_back(data);
      end
      insert_rule(1, fill(8'h00), fill(8'hff), OUT_REJECTED);
      delete_rule(50, OUT_REJECTED);
      probe(keys, answers_new);
      same_answers(answers_old, answers_new, keys, "after rejected commands");
      for (int w = 224; w < 244; w++) begin
        read_table(11, w, data, outcome);
        words_after.push_back(data);
        read_table(12, w, data, outcome);
        words_after.push_back(data);
      end
      for (int w = 0; w < 64; w += 8) begin
        read_table(2, w, data, outcome);
        words_after.push_back(data);
      end
      checks++;
      foreach (words_before[i]) begin
        if (words_before[i] !== words_after[i]) fail($sformatf("table word %0d changed by a rejected command", i));
      end
    end
    delete_rule(1, OUT_DONE);
    delete_rule(3, OUT_DONE);

    run_full_pair_tables();
    core_cycles(50);
    summary = $sformatf(" overflow=%0d rejected=%0d", cmd_outcomes[OUT_OVERFLOW], cmd_outcomes[OUT_REJECTED]);
  endtask

  // Rule i of a block of m rules at base b takes b+2i to b+2m+1 in its first
  // chunk and b to b+2i+1 in its second, so the pair classes of the two
  // chunks are the runs i..j of the block. Blocks of 10, 3, 1 and 1 rules
  // give 55 + 6 + 1 + 1 runs plus the empty class: 64 classes.
  function void block_rule(int index, bit first_pair, output bounds_t low, output bounds_t high);
    int base;
    int size;
    int i;
    if (index < 10) begin
      base = 0;
      size = 10;
      i = index + 1;
    end else if (index < 13) begin
      base = 40;
      size = 3;
      i = index - 9;
    end else begin
      base = (index == 13) ? 60 : 70;
      size = 1;
      i = 1;
    end
    low = fill(8'h00);
    high = fill(8'hff);
    if (first_pair) begin
      low[0] = 8'(base + 2 * i);
      high[0] = 8'(base + 2 * size + 1);
      low[1] = 8'(base);
      high[1] = 8'(base + 2 * i + 1);
      low[2] = 8'h01;
      high[2] = 8'h00;
    end else begin
      low[0] = 8'h01;
      high[0] = 8'h00;
      low[2] = 8'(base + 2 * i);
      high[2] = 8'(base + 2 * size + 1);
      low[3] = 8'(base);
      high[3] = 8'(base + 2 * i + 1);
    end
  endfunction

  // Phase-1 tables 0 and 1 filled to 64 classes each. The rules of one table
  // have an empty range in a chunk of the other, so the two never share a
  // rule: all 4,096 counted phase-2 pairs answer class 0, which must stay
  // live, and one more class overflows.
  task run_full_pair_tables();
    bounds_t low;
    bounds_t high;
    logic [127:0] data;
    int outcome;
    int counts[10];

    clear_rules();
    for (int index = 0; index < 15; index++) begin
      block_rule(index, 1'b0, low, high);
      insert_rule(index, low, high, OUT_DONE);
    end
    for (int index = 0; index < 15; index++) begin
      block_rule(index, 1'b1, low, high);
      insert_rule(15 + index, low, high, OUT_DONE);
    end
    class_counts(rules, counts);
    checks++;
    if (counts[6] != 64 || counts[7] != 64 || counts[9] != 1)
      fail($sformatf("bench set-up: classes per table%s, expected 64 in both p1 tables 0 and 1 and one in p2", counts_text(rules)));

    read_table(11, 226, data, outcome);
    checks++;
    if (data !== 128'hffff_ffff_ffff_ffff) fail($sformatf("full p1 table 0: live vector %h, expected every class", data));
    read_table(12, 226, data, outcome);
    checks++;
    if (data !== 128'hffff_ffff_ffff_ffff) fail($sformatf("full p1 table 1: live vector %h, expected every class", data));
    read_table(11, 227, data, outcome);
    checks++;
    if (data !== 128'h1) fail($sformatf("p2 after 4,096 answers of class 0: live vector %h, expected 1", data));
    read_table(12, 227, data, outcome);
    checks++;
    if (data[127:64] !== '0 || !$onehot(data[63:0])) fail($sformatf("p1 table 2 live vector %h, expected one class", data));

    // a block of one more rule needs a 65th class in p1 table 0
    low = fill(8'h00);
    high = fill(8'hff);
    low[0] = 8'd102;
    high[0] = 8'd103;
    low[1] = 8'd100;
    high[1] = 8'd103;
    low[2] = 8'h01;
    high[2] = 8'h00;
    insert_rule(40, low, high, OUT_OVERFLOW);
    read_table(11, 227, data, outcome);
    checks++;
    if (data !== 128'h1) fail($sformatf("p2 live vector %h after the overflow, expected 1", data));
    clear_rules();
  endtask

  // bus: register map, responses, table reads

  function void chain_rule(int r, output bounds_t low, output bounds_t high);
    low = fill(8'h00);
    high = fill(8'hff);
    if (r < 15) begin
      low[0] = 8'(100 + 10 * r);
      high[0] = 8'(115 + 10 * r);
    end else begin
      high[0] = 8'd3;
    end
  endfunction

  // table words after initialization, or after one insert of rule r with
  // ranges that cover part of every chunk
  function logic [127:0] simple_word(int macro, int word, bit inserted, int r, bounds_t low, bounds_t high);
    logic [127:0] w;
    logic [63:0] live;
    w = '0;
    live = inserted ? 64'h3 : 64'h1;
    if (macro < 6) begin
      if (inserted) begin
        for (int s = 0; s < 4; s++) begin
          int v;
          v = 4 * word + s;
          if (v >= int'(low[macro]) && v <= int'(high[macro])) w[5*s +: 5] = 5'd1;
        end
      end
    end else if (macro < 9) begin
      if (inserted && word == 8) w[13:8] = 6'd1;
    end else if (macro == 9) begin
      if (inserted && word == 4) w[13:8] = 6'd1;
    end else if (macro == 10) begin
      if (inserted && word == 4) begin
        w[14] = 1'b1;
        w[13:8] = 6'(r);
      end
    end else begin
      if (inserted && (word == 1 || word == 33 || word == 65 || word == 97 || word == 161)) w[63:0] = 64'h1 << r;
      if (word == 224) w[63:0] = {live[31:0], live[31:0]};
      if (word == 225 || word == 226 || word == 227) w[63:0] = live;
      if (inserted && word == 228) w[63:0] = {live[31:0], live[31:0]};
      if (inserted && (word == 229 || word == 230 || word == 231)) w[63:0] = live;
      if (inserted && (word == 232 || word == 236 || word == 240)) w[7:0] = 8'h81;
    end
    return w;
  endfunction

  task check_simple_tables(bit inserted, int r, bounds_t low, bounds_t high, string what);
    logic [127:0] data;
    logic [127:0] want;
    int outcome;
    int words[$];
    for (int m = 0; m < 13; m++) begin
      words.delete();
      if (m < 6) begin
        words.push_back(0);
        words.push_back(int'(low[m]) / 4);
        words.push_back(int'(high[m]) / 4);
        words.push_back(63);
      end else if (m < 11) begin
        words.push_back(0);
        words.push_back(4);
        words.push_back(8);
        words.push_back(255);
      end else begin
        words = '{0, 1, 33, 65, 97, 161, 224, 225, 226, 227, 228, 229, 230, 231, 232, 236, 240, 243, 255};
      end
      foreach (words[i]) begin
        read_table(m, words[i], data, outcome);
        want = simple_word(m, words[i], inserted, r, low, high);
        checks++;
        if (outcome != OUT_DONE || data !== want)
          fail($sformatf("%s: macro %0d word %0d read %s %h, expected %h", what, m, words[i], outcome_name(outcome), data, want));
      end
    end
  endtask

  function bit mapped(logic [11:0] addr);
    return addr <= 12'h038 && addr[1:0] == 2'b00;
  endfunction

  task run_bus();
    logic [31:0] data;
    logic [31:0] status;
    logic [127:0] word;
    response_t r;
    bit accepted;
    int outcome;
    int ids[$];
    bounds_t low;
    bounds_t high;
    logic [11:0] regs[$];

    random_idle_data = 1'b1;
    bring_up();

    // reset values
    expect_status(ST_READY, 32'hffffffff, "STATUS after reset and initialization");
    check_registers("reset values");
    checks++;
    if (irq !== 1'b0) fail("irq high after reset");

    // read and write, reserved bits
    write_ok(A_CTRL, 32'hffffffff);
    expect_read(A_CTRL, 32'h1, 32'hffffffff, "CTRL all ones");
    write_ok(A_CTRL, 32'h0);
    for (int k = 0; k < 6; k++) begin
      write_ok(A_RANGE0 + 12'(4 * k), 32'hffffffff);
      expect_read(A_RANGE0 + 12'(4 * k), 32'hffff, 32'hffffffff, "RANGE all ones");
      write_ok(A_RANGE0 + 12'(4 * k), 32'h5a5a_a5a5);
      expect_read(A_RANGE0 + 12'(4 * k), 32'ha5a5, 32'hffffffff, "RANGE pattern");
    end
    write_ok(A_TABLE_ADDR, 32'hffffffff);
    expect_read(A_TABLE_ADDR, 32'hff0f, 32'hffffffff, "TABLE_ADDR all ones");
    write_ok(A_TABLE_ADDR, 32'h0);
    for (int i = 0; i < 4; i++) begin
      write_ok(A_TABLE_DATA0 + 12'(4 * i), 32'hffffffff);
    end
    write_ok(A_CYCLES, 32'hffffffff);
    write_ok(A_STATUS, 32'hfffffffd);
    expect_status(ST_READY, 32'hffffffff, "STATUS after writes to its read-only bits");
    check_registers("read-only registers after writes");

    // back-to-back write then read of the same register
    ahb_push(make_transfer(1'b1, A_RANGE0 + 12'd8, 32'h0000_7733), ids[0]);
    ahb_push(make_transfer(1'b0, A_RANGE0 + 12'd8, '0), ids[1]);
    ahb_wait(ids[0], r);
    ahb_wait(ids[1], r);
    checks++;
    if (r.status != BUS_OKAY || r.rdata !== 32'h7733) fail($sformatf("read right after write: %h", r.rdata));
    shadow_range[2] = 32'h7733;

    // every word address: the register map is decoded in full
    ids.delete();
    for (int a = 0; a < 4096; a += 4) begin
      int id;
      ahb_push(make_transfer(1'b0, 12'(a), '0), id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i], r);
      checks++;
      if (mapped(12'(4 * i)) && r.status != BUS_OKAY) fail($sformatf("read of register %h: response %0d", 4 * i, r.status));
      if (!mapped(12'(4 * i)) && r.status != BUS_ERROR) fail($sformatf("read of unmapped %h: response %0d", 4 * i, r.status));
    end

    // unmapped, unaligned and narrow writes have no effect
    regs = '{A_CTRL, A_STATUS, A_CMD, A_RANGE0, A_RANGE0 + 12'd20, A_TABLE_ADDR, A_TABLE_DATA0, A_CYCLES};
    foreach (regs[i]) begin
      for (int off = 1; off < 4; off++) begin
        expect_error(make_transfer(1'b1, regs[i] + 12'(off), 32'hffffffff), $sformatf("unaligned write %h", regs[i] + 12'(off)));
        expect_error(make_transfer(1'b0, regs[i] + 12'(off), '0), $sformatf("unaligned read %h", regs[i] + 12'(off)));
      end
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          expect_error(make_transfer(1'b1, regs[i], 32'hffffffff, 3'(size)), $sformatf("write of size %0d to %h", size, regs[i]));
          expect_error(make_transfer(1'b0, regs[i], '0, 3'(size)), $sformatf("read of size %0d to %h", size, regs[i]));
        end
      end
    end
    for (int a = 12'h03c; a < 4096; a += 4 * 37) begin
      expect_error(make_transfer(1'b1, 12'(a), 32'hffffffff), $sformatf("write to unmapped %h", a));
    end
    expect_error(make_transfer(1'b1, 12'hffc, 32'h1), "write to unmapped ffc");
    expect_error(make_transfer(1'b1, 12'h03c, 32'h1), "write to unmapped 03c");
    expect_status(ST_READY, 32'hffffffff, "STATUS after rejected writes");
    check_registers("after ERROR transfers");

    // IDLE and BUSY transfers, and a transfer held by another slave
    ahb_transfer(make_transfer(1'b1, A_CTRL, 32'h1, 3'd2, 2'b00), r);
    ahb_transfer(make_transfer(1'b1, A_CTRL, 32'h1, 3'd2, 2'b01), r);
    expect_read(A_CTRL, 32'h0, 32'hffffffff, "CTRL after IDLE and BUSY writes");
    begin
      transfer_t other;
      other = make_transfer(1'b1, 12'h100, 32'hdead_beef, 3'd2, 2'b10, 1'b0);
      other.other_wait = 8'd3;
      ahb_push(other, ids[0]);
      ahb_push(make_transfer(1'b1, A_RANGE0 + 12'd16, 32'h0000_4411), ids[1]);
      ahb_push(make_transfer(1'b0, A_RANGE0 + 12'd16, '0), ids[2]);
      ahb_wait(ids[0], r);
      ahb_wait(ids[1], r);
      ahb_wait(ids[2], r);
      checks++;
      if (r.rdata !== 32'h4411) fail($sformatf("write behind another slave's wait states: read %h", r.rdata));
      shadow_range[4] = 32'h4411;
    end
    check_registers("after IDLE, BUSY and foreign transfers");

    // table reads of every macro after initialization
    check_simple_tables(1'b0, 0, '0, '0, "after initialization");

    // codes 13 to 15 are rejected and leave TABLE_DATA as it was
    for (int m = 13; m < 16; m++) begin
      read_table(m, 3, word, outcome);
      checks++;
      if (outcome != OUT_REJECTED) fail($sformatf("READ of macro code %0d answered %s", m, outcome_name(outcome)));
      check_registers($sformatf("TABLE_DATA after READ of code %0d", m));
    end

    // one insert on the empty set, read back word by word
    low = '{8'h30, 8'h05, 8'hc8, 8'h11, 8'h00, 8'h7f};
    high = '{8'h4f, 8'h06, 8'hd3, 8'hee, 8'h01, 8'hfe};
    enable_irq();
    insert_rule(9, low, high, OUT_DONE);
    check_simple_tables(1'b1, 9, low, high, "after one insert");

    // handshake case H1: two CMD writes on consecutive cycles; the second
    // is refused and the first runs and is answered once
    traffic(TRAFFIC_RATE, 67);
    begin
      int pair[2];
      response_t second;
      low = '{8'h00, 8'h10, 8'h20, 8'h30, 8'h40, 8'h50};
      high = '{8'h8f, 8'h9f, 8'haf, 8'hbf, 8'hcf, 8'hdf};
      write_ranges(low, high);
      cmd_op = OP_INSERT;
      cmd_rule = 14;
      cmd_predicted = predict(rules, OP_INSERT, 14, low, high, class_rows, window_after);
      window_before = rules;
      window_clear = 1'b0;
      window_open_time = 64'h7fff_ffff_ffff_ffff;
      window_active = 1'b1;
      cmd_core_resets = core_resets;
      cmd_irq_rises = irq_rises;
      ahb_push(make_transfer(1'b1, A_CMD, 32'h0000_0e00), pair[0]);
      ahb_push(make_transfer(1'b1, A_CMD, 32'h0000_0901), pair[1]);
      ahb_wait(pair[0], r);
      ahb_wait(pair[1], second);
      checks++;
      if (r.status != BUS_OKAY || second.status != BUS_ERROR)
        fail($sformatf("CMD writes on consecutive cycles: responses %0d and %0d, expected OKAY and ERROR", r.status, second.status));
      cmd_started = cmd_accept_time;
      shadow_cmd = 32'h0000_0e00;
      cmd_finish(1'b1, outcome);
      core_cycles(200);
      checks++;
      if (irq_rises != cmd_irq_rises + 1) fail($sformatf("first of two CMD writes answered %0d times", irq_rises - cmd_irq_rises));
      expect_status(ST_READY, 32'hffffffff, "STATUS after the answer of the first of two CMD writes");
      expect_read(A_CMD, 32'h0000_0e00, 32'hffffffff, "CMD after two writes on consecutive cycles");
      delete_rule(14);
    end
    traffic_off();

    // W1C and irq
    write_ok(A_CTRL, 32'h0);
    keep_done = 1'b1;
    read_table(11, 224, word, outcome);
    keep_done = 1'b0;
    checks++;
    if (irq !== 1'b0) fail("irq high with IRQ_EN clear");
    expect_status(ST_DONE | ST_READY, 32'hffffffff, "DONE left set");
    write_ok(A_STATUS, 32'h0);
    expect_status(ST_DONE, ST_DONE, "DONE after writing 0");
    write_ok(A_CTRL, 32'h1);
    fabric_cycles(1);
    checks++;
    if (irq !== 1'b1) fail("irq low with DONE and IRQ_EN set");
    write_ok(A_CTRL, 32'h0);
    fabric_cycles(1);
    checks++;
    if (irq !== 1'b0) fail("irq stays high after IRQ_EN cleared");
    write_ok(A_CTRL, 32'h1);
    write_ok(A_STATUS, ST_DONE);
    fabric_cycles(1);
    checks++;
    if (irq !== 1'b0) fail("irq stays high after DONE cleared");
    expect_status(ST_READY, 32'hffffffff, "STATUS after DONE cleared");

    // DONE cleared in the same cycle as an answer stays set: clear it in
    // every cycle while a read completes
    begin
      int rises;
      write_ok(A_TABLE_ADDR, 32'h0000_e00b);
      rises = irq_rises;
      ahb_push(make_transfer(1'b1, A_CMD, 32'h3), ids[0]);
      for (int i = 0; i < 60; i++) ahb_push(make_transfer(1'b1, A_STATUS, ST_DONE), ids[1]);
      ahb_wait(ids[0], r);
      shadow_cmd = 32'h3;
      ahb_wait(ids[1], r);
      checks++;
      if (irq_rises == rises) fail("DONE never seen while W1C writes ran in every cycle");
      expect_status(ST_READY, 32'hffffffff, "STATUS after the W1C stream");
    end

    // CMD while busy, and a table read while a walk runs
    low = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    high = '{8'h7f, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff};
    cmd_start(OP_INSERT, 11, low, high, OUT_DONE, 1'b1, accepted);
    core_cycles(100);
    expect_error(make_transfer(1'b1, A_CMD, 32'h0000_0c00), "CMD while BUSY");
    expect_error(make_transfer(1'b1, A_CMD, 32'h0000_0003), "READ while a walk runs");
    expect_read(A_CMD, 32'h0000_0b00, 32'hffffffff, "CMD keeps the running command");
    expect_read(A_TABLE_DATA0, shadow_table_data[31:0], 32'hffffffff, "TABLE_DATA0 during a walk");

    // CTRL, RANGE and TABLE_ADDR written during the walk change only the next command
    for (int k = 0; k < 6; k++) write_ok(A_RANGE0 + 12'(4 * k), 32'h0000_ff80);
    write_ok(A_TABLE_ADDR, 32'h0000_1102);
    write_ok(A_CTRL, 32'h0);
    cmd_finish(1'b0, outcome);
    checks++;
    if (irq !== 1'b0) fail("irq high after IRQ_EN cleared during a walk");
    write_ok(A_CTRL, 32'h1);
    cmd_start(OP_INSERT, 12, '0, '0, OUT_DONE, 1'b0, accepted);
    cmd_finish(1'b1, outcome);
    begin
      logic [31:0] count;
      read_ok(A_CYCLES, count);
      checks++;
      if (count == 0 || longint'(count) > cmd_measured || longint'(count) + 40 < cmd_measured)
        fail($sformatf("CYCLES %0d against %0d core cycles from CMD to DONE", count, cmd_measured));
    end

    // CMD while the core is in reset or initializing
    traffic(TRAFFIC_RATE, 67);
    core_reset();
    expect_ready_low("bus");
    expect_error(make_transfer(1'b1, A_CMD, 32'h0000_0002), "CMD while READY is 0");
    wait_ready();
    expect_read(A_CMD, 32'h0000_0c00, 32'hffffffff, "CMD after a refused write");
    core_cycles(50);
    summary = $sformatf(" errors_seen=%0d", ahb_errors);
  endtask

  // reference model traces

  logic [415:0] trace_cmds[0:4095];
  logic [127:0] trace_tables[0:2176];

  function bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function longint hclk_rise_ps(longint rise);
    return hclk_first_ps + hclk_period_ps / 2 + rise * hclk_period_ps;
  endfunction

  // Each command is written at the hclk edge the model chose, so the core
  // starts it in a known cycle while the timeline's lookups run. CYCLES and the
  // edge at which irq rises must equal the model's, and every lookup its answer.
  task run_trace(string name);
    string base;
    string files[7];
    int cmd_lines;
    logic [127:0] data;
    int outcome;
    int line;
    int table_mismatches;
    int timed_commands;
    int cycle_mismatches;
    int edge_mismatches;
    logic [127:0] clocks;

    base = {"tests/cases/", name};
    files = '{{base, "_cmds.hex"}, {base, "_lookups.hex"}, {base, "_expect.hex"}, {base, "_tables.hex"},
              {base, "_traffic.hex"}, {base, "_keys.hex"}, {base, "_answers.hex"}};
    foreach (files[i]) begin
      if (!file_exists(files[i])) begin
        fail($sformatf("trace file %s is missing", files[i]));
        return;
      end
    end
    foreach (trace_cmds[i]) trace_cmds[i] = '1;
    foreach (trace_lookups[i]) trace_lookups[i] = '1;
    foreach (trace_expect[i]) trace_expect[i] = '1;
    foreach (trace_tables[i]) trace_tables[i] = '1;
    foreach (trace_windows[i]) trace_windows[i] = '1;
    foreach (trace_keys[i]) trace_keys[i] = '1;
    foreach (trace_answers[i]) trace_answers[i] = '1;
    $readmemh(files[0], trace_cmds);
    $readmemh(files[1], trace_lookups);
    $readmemh(files[2], trace_expect);
    $readmemh(files[3], trace_tables);
    $readmemh(files[4], trace_windows);
    $readmemh(files[5], trace_keys);
    $readmemh(files[6], trace_answers);
    cmd_lines = 0;
    while (cmd_lines < 4096 && trace_cmds[cmd_lines] !== '1) cmd_lines++;
    lookup_trace_lines = 0;
    while (lookup_trace_lines < 200000 && trace_lookups[lookup_trace_lines] !== '1) lookup_trace_lines++;
    expect_lines = 0;
    while (expect_lines < 200006 && trace_expect[expect_lines] !== '1) expect_lines++;
    timeline_windows = 0;
    while (timeline_windows < 1022 && trace_windows[timeline_windows + 2] !== '1) timeline_windows++;
    timeline_answers = 0;
    while (timeline_answers < 65536 && trace_answers[timeline_answers] !== '1) timeline_answers++;
    timeline_answers = 16 * timeline_answers;
    checks++;
    if (expect_lines != lookup_trace_lines + 6)
      fail($sformatf("trace %s: %0d lookup lines but %0d expect lines", name, lookup_trace_lines, expect_lines));
    if (trace_tables[2176] !== '1) fail($sformatf("trace %s: table file has no end line at 2176", name));
    timeline_origin = longint'(trace_windows[0][127:96]);
    timeline_last = longint'(trace_windows[0][95:64]);
    timeline_state = trace_windows[0][63:32];
    timeline_pool = int'(trace_windows[0][31:0]);
    clocks = trace_windows[1];
    checks++;
    if (longint'(clocks[127:96]) != clk_period_ps || longint'(clocks[95:64]) != clk_first_ps ||
        longint'(clocks[63:32]) != hclk_period_ps || longint'(clocks[31:0]) != hclk_rise_ps(0))
      fail($sformatf("trace %s: the case assumes clk %0d ps from %0d ps and hclk %0d ps from %0d ps", name,
                     clocks[127:96], clocks[95:64], clocks[63:32], clocks[31:0]));
    if (timeline_pool < 1 || timeline_pool > 4096) fail($sformatf("trace %s: key pool of %0d", name, timeline_pool));
    note($sformatf("trace %s: %0d commands, timeline of core cycles %0d to %0d, %0d lookup cycles after it", name,
                   cmd_lines, timeline_origin, timeline_last, lookup_trace_lines));

    bring_up();
    enable_irq();
    checks++;
    if ((now_ps() - clk_first_ps) / clk_period_ps >= timeline_origin - 2)
      fail($sformatf("trace %s: the bench is ready only after the timeline should start", name));
    timeline_window = 0;
    timeline_lookups = 0;
    timeline_on = 1'b1;

    // commands at the model's edges
    timed_commands = 0;
    cycle_mismatches = 0;
    edge_mismatches = 0;
    for (int i = 0; i < cmd_lines; i++) begin
      logic [415:0] c;
      bounds_t low;
      bounds_t high;
      int op;
      int expected;
      int r;
      int macro;
      int word;
      bit accepted;
      longint issue_edge;
      longint cycles;
      longint answer_edge;
      c = trace_cmds[i];
      op = int'(c[111:108]);
      expected = int'(c[107:104]);
      r = int'(c[101:96]);
      macro = int'(c[115:112]);
      word = int'(c[127:120]);
      issue_edge = longint'(c[159:128]);
      cycles = longint'(c[223:192]);
      answer_edge = longint'(c[287:256]);
      for (int k = 0; k < 6; k++) begin
        low[k] = c[95 - 16 * k -: 8];
        high[k] = c[87 - 16 * k -: 8];
      end
      if (expected > 2) begin
        fail($sformatf("trace %s: command line %0d unreadable: %h", name, i, c));
        continue;
      end
      if (op == OP_READ) write_ok(A_TABLE_ADDR, {16'h0, 8'(word), 4'h0, 4'(macro)});
      cmd_start(op, r, low, high, expected, op == OP_INSERT, accepted, issue_edge);
      if (!accepted) continue;
      cmd_finish(1'b1, outcome);
      timed_commands++;
      checks += 2;
      if (longint'(shadow_cycles) != cycles) begin
        cycle_mismatches++;
        fail($sformatf("trace %s: %s line %0d: CYCLES %0d, model %0d (start %0d, end %0d)", name, op_name(op), i,
                       shadow_cycles, cycles, c[191:160], c[255:224]));
      end
      if (irq_rise_time != hclk_rise_ps(answer_edge)) begin
        edge_mismatches++;
        fail($sformatf("trace %s: %s line %0d: irq rose at %0d ps, model %0d ps at hclk edge %0d for end cycle %0d",
                       name, op_name(op), i, irq_rise_time, hclk_rise_ps(answer_edge), answer_edge, c[255:224]));
      end
      if (op == OP_READ && outcome == OUT_DONE) begin
        int ids[4];
        response_t resp;
        for (int w = 0; w < 4; w++) ahb_push(make_transfer(1'b0, A_TABLE_DATA0 + 12'(4 * w), '0), ids[w]);
        for (int w = 0; w < 4; w++) begin
          ahb_wait(ids[w], resp);
          data[32*w +: 32] = resp.rdata;
        end
        shadow_table_data = data;
        checks++;
        if (data !== c[415:288]) fail($sformatf("trace %s: read of macro %0d word %0d gave %h, model %h", name, macro,
                                                word, data, c[415:288]));
      end
    end

    // the rest of the timeline
    while (timeline_on) core_cycles(64);
    checks++;
    if (timeline_lookups != timeline_answers && timeline_lookups + 16 <= timeline_answers)
      fail($sformatf("trace %s: %0d timeline lookups against %0d answers", name, timeline_lookups, timeline_answers));

    // lookups, cycle for cycle
    drain_lookups();
    core_cycles(1);
    lookup_trace_index = 0;
    lookup_trace_mismatches = 0;
    lookup_trace_on = 1'b1;
    core_cycles(expect_lines + 2);
    if (lookup_trace_on) fail("lookup trace did not finish");
    core_cycles(10);

    // table dump
    line = 0;
    table_mismatches = 0;
    for (int m = 0; m < 13; m++) begin
      int words;
      words = (m < 6) ? 64 : 256;
      for (int w = 0; w < words; w++) begin
        read_table(m, w, data, outcome);
        checks++;
        if (outcome != OUT_DONE || data !== trace_tables[line]) begin
          table_mismatches++;
          fail($sformatf("trace %s: macro %0d word %0d read %h, model %h", name, m, w, data, trace_tables[line]));
        end
        line++;
      end
    end
    summary = $sformatf(" timed_commands=%0d cycles_mismatches=%0d irq_edge_mismatches=%0d timeline_lookups=%0d trace_mismatches=%0d table_mismatches=%0d",
                        timed_commands, cycle_mismatches, edge_mismatches, timeline_lookups, lookup_trace_mismatches,
                        table_mismatches);
  endtask

  task run_ahb_trace(string name);
    string path;
    path = {"tests/cases/ahb_", name, ".hex"};
    if (!file_exists(path)) begin
      fail($sformatf("trace file %s is missing", path));
      return;
    end
    foreach (register_trace[i]) register_trace[i] = '1;
    $readmemh(path, register_trace);
    ahb_trace_lines = 0;
    while (ahb_trace_lines < 100000 && register_trace[ahb_trace_lines] !== '1) ahb_trace_lines++;
    note($sformatf("ahb trace %s: %0d cycles", name, ahb_trace_lines));
    bring_up();
    expect_status(ST_READY, 32'hffffffff, "STATUS before the register trace");
    fabric_cycles(4);
    fabric_cycles(1);
    ahb_trace_index = 0;
    ahb_trace_on = 1'b1;
    fabric_cycles(ahb_trace_lines + 2);
    if (ahb_trace_on) fail("register trace did not finish");
    fabric_cycles(1);
    fabric_cycles(4);
    summary = $sformatf(" lines=%0d", ahb_trace_lines);
  endtask
