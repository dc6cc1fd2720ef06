  // input values, handed to the pins by the bench module
  logic pin_rst_n = 1'b0;
  logic pin_lookup_valid = 1'b0;
  logic [47:0] pin_lookup_key = '0;
  logic [15:0] pin_lookup_tag = '0;
  logic pin_hresetn = 1'b0;
  logic pin_ahb_hsel = 1'b0;
  logic pin_ahb_hwrite = 1'b0;
  logic pin_ahb_hready = 1'b1;
  logic [11:0] pin_ahb_haddr = '0;
  logic [1:0] pin_ahb_htrans = '0;
  logic [2:0] pin_ahb_hsize = 3'd2;
  logic [31:0] pin_ahb_hwdata = '0;
  bit core_check_on = 1'b0;
  bit fabric_check_on = 1'b0;
  bit ahb_trace_on = 1'b0;
  logic [31:0] shadow_ctrl = 32'h0;

  // run settings
  string test_name = "workload";
  string case_name = "basic";
  int class_rows = 64;
  bit verbose = 1'b0;
  bit show_transfers = 1'b0;

  // errors and summary
  int errors = 0;
  int printed_errors = 0;
  int checks = 0;
  string summary = "";

  function void fail(string msg);
    errors++;
    if (printed_errors < 40) begin
      printed_errors++;
      $display("BENCH ERROR t=%0.3fns %s", now_ps() / 1000.0, msg);
    end
  endfunction

  function void note(string msg);
    $display("[%0.3fns] %s", now_ps() / 1000.0, msg);
  endfunction

  // core side: reset, lookup driver, scoreboard

  int core_reset_left = CORE_RESET_CYCLES - 1;
  int core_resets = 0;
  longint core_cycle = 0;

  int traffic_mode = TRAFFIC_OFF;
  int traffic_rate = 0;
  logic [15:0] traffic_bits = 16'h0;
  int traffic_length = 1;
  int traffic_position = 0;
  int burst_cycles = 64;
  int burst_gap = 32;
  int traffic_keys = KEY_TRAFFIC;
  logic [47:0] fixed_key = '0;
  logic [15:0] next_tag = 16'h0;

  // rule sets of the model; a window is open while a command may change them
  RuleSet rules;
  bit window_active = 1'b0;
  bit window_close_on_irq = 1'b0;
  bit window_clear = 1'b0;
  longint window_open_time = 0;
  RuleSet window_before;
  RuleSet window_after;

  typedef struct packed {
    logic [63:0] cycle;
    logic [15:0] tag;
    logic [47:0] key;
    answer_t first;
    answer_t second;
  } pending_t;

  pending_t pending[$];

  // figures
  longint lookups_sent = 0;
  longint results_seen = 0;
  int latency_min = 1000000;
  int latency_max = 0;
  int window_cycles = 100;
  bit valid_history[100];
  int valid_history_pos = 0;
  int valid_in_window = 0;
  int peak_in_window = 0;
  longint hits_seen = 0;
  longint both_answers_seen = 0;
  longint after_answers_seen = 0;

  // lookup trace
  bit lookup_trace_on = 1'b0;
  int lookup_trace_index = 0;
  int lookup_trace_lines = 0;
  int expect_lines = 0;
  int lookup_trace_mismatches = 0;
  logic [67:0] trace_lookups[0:199999];
  logic [31:0] trace_expect[0:200005];

  // trace timeline: lookups drawn from the case's windows and key pool by one
  // xorshift step per core cycle, each with the model's answer
  bit timeline_on = 1'b0;
  longint timeline_origin = 0;
  longint timeline_last = 0;
  logic [31:0] timeline_state = '0;
  int timeline_window = 0;
  int timeline_windows = 0;
  int timeline_pool = 1;
  int timeline_lookups = 0;
  int timeline_answers = 0;
  logic [127:0] trace_windows[0:1023];
  logic [47:0] trace_keys[0:4095];
  logic [127:0] trace_answers[0:65535];
  bit expect_next = 1'b0;
  answer_t expect_answer = '0;

  function logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function bit timeline_step(output logic [47:0] key, output logic [15:0] tag, output answer_t answer);
    longint cycle;
    logic [127:0] window;
    longint position;
    longint burst;
    longint gap;
    bit valid;
    cycle = (now_ps() - clk_first_ps) / clk_period_ps;
    if (cycle >= timeline_last) begin
      timeline_on = 1'b0;
      return 1'b0;
    end
    if (cycle < timeline_origin) return 1'b0;
    timeline_state = xorshift(timeline_state);
    while (timeline_window < timeline_windows && cycle >= longint'(trace_windows[timeline_window + 2][95:64]))
      timeline_window++;
    if (timeline_window >= timeline_windows) return 1'b0;
    window = trace_windows[timeline_window + 2];
    if (cycle < longint'(window[127:96])) return 1'b0;
    position = cycle - longint'(window[127:96]);
    burst = longint'(window[63:48]);
    gap = longint'(window[47:32]);
    valid = (burst != 0 && position % (burst + gap) < burst) || (timeline_state % 100 < window[31:0]);
    if (!valid) return 1'b0;
    key = trace_keys[(timeline_state >> 8) % timeline_pool];
    tag = 16'(timeline_lookups);
    if (timeline_lookups >= timeline_answers) fail($sformatf("timeline lookup %0d has no answer in the case", timeline_lookups));
    answer = answer_t'(trace_answers[timeline_lookups / 16][8 * (timeline_lookups % 16) +: 7]);
    timeline_lookups++;
    return 1'b1;
  endfunction

  function void answers_now(logic [47:0] key, output answer_t first, output answer_t second);
    if (window_active && now_ps() >= window_open_time) begin
      first = classify(window_before, key);
      second = window_clear ? answer_t'(0) : classify(window_after, key);
    end else begin
      first = classify(rules, key);
      second = first;
    end
  endfunction

  function void model_core_reset();
    rules = empty_set();
    window_active = 1'b0;
  endfunction

  function void check_result();
    answer_t got;
    pending_t e;
    int latency;
    got.hit = result_hit;
    got.rule = result_rule;
    if (result_valid === 1'b1) begin
      results_seen++;
      if (pending.size() == 0) begin
        fail($sformatf("result (tag %h) with no lookup in flight", result_tag));
      end else begin
        e = pending.pop_front();
        latency = int'(core_cycle - e.cycle) + 1;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        checks++;
        if (latency != 6) fail($sformatf("latency %0d cycles for tag %h, expected 6", latency, e.tag));
        if (result_tag !== e.tag) fail($sformatf("result tag %h, expected %h", result_tag, e.tag));
        if (got !== e.first && got !== e.second) begin
          fail($sformatf("key %h tag %h gave %s, expected %s%s", e.key, e.tag, answer_text(got),
                         answer_text(e.first), (e.first == e.second) ? "" : {" or ", answer_text(e.second)}));
        end
        if (got.hit) hits_seen++;
        if (e.first != e.second) begin
          both_answers_seen++;
          if (got == e.second) after_answers_seen++;
        end
      end
    end else begin
      if (result_valid !== 1'b0) fail("result_valid unknown");
      if (result_hit !== 1'b0) fail("result_hit high while result_valid is low");
      while (pending.size() > 0 && int'(core_cycle - pending[0].cycle) + 1 > 16) begin
        e = pending.pop_front();
        fail($sformatf("no result for tag %h (key %h)", e.tag, e.key));
      end
    end
    if (valid_history[valid_history_pos]) valid_in_window--;
    valid_history[valid_history_pos] = (result_valid === 1'b1);
    if (result_valid === 1'b1) valid_in_window++;
    valid_history_pos = (valid_history_pos + 1) % window_cycles;
    if (valid_in_window > peak_in_window) peak_in_window = valid_in_window;
  endfunction

  function void check_trace_line();
    logic [31:0] want;
    if (lookup_trace_index >= expect_lines) return;
    want = trace_expect[lookup_trace_index];
    if (result_valid !== want[28] || result_hit !== want[24] ||
        (want[28] && (result_rule !== want[21:16] || result_tag !== want[15:0]))) begin
      lookup_trace_mismatches++;
      fail($sformatf("trace line %0d: outputs valid %b hit %b rule %0d tag %h, model %b %b %0d %h",
                     lookup_trace_index, result_valid, result_hit, result_rule, result_tag,
                     want[28], want[24], want[21:16], want[15:0]));
    end
  endfunction

  task traffic(int mode, int rate = 0, int key_mode = KEY_TRAFFIC);
    core_cycles(1);
    traffic_mode = mode;
    traffic_rate = rate;
    traffic_keys = key_mode;
  endtask

  task traffic_pattern(logic [15:0] pattern, int length, int key_mode = KEY_TRAFFIC);
    core_cycles(1);
    traffic_bits = pattern;
    traffic_length = length;
    traffic_position = 0;
    traffic_keys = key_mode;
    traffic_mode = TRAFFIC_PATTERN;
  endtask

  // a lookup in every cycle for burst_cycles, then rate percent for burst_gap
  task traffic_burst(int cycles, int gap, int rate);
    core_cycles(1);
    burst_cycles = cycles;
    burst_gap = gap;
    traffic_rate = rate;
    traffic_position = 0;
    traffic_keys = KEY_TRAFFIC;
    traffic_mode = TRAFFIC_BURST;
  endtask

  task traffic_off();
    core_cycles(1);
    traffic_mode = TRAFFIC_OFF;
  endtask

  task drain_lookups();
    traffic_off();
    core_cycles(10);
  endtask

  task core_reset(int cycles = CORE_RESET_CYCLES);
    core_cycles(1);
    core_reset_left = cycles;
    core_resets++;
    core_cycles(cycles + 1);
  endtask

  // per-edge work, called from the bench module

  function void core_posedge();
    core_cycle++;
    if (rst_n !== 1'b1) begin
      core_check_on = 1'b1;
      pending.delete();
      model_core_reset();
    end else if (core_check_on && lookup_valid === 1'b1) begin
      pending_t e;
      e.cycle = core_cycle;
      e.tag = lookup_tag;
      e.key = lookup_key;
      if (expect_next) begin
        e.first = expect_answer;
        e.second = expect_answer;
      end else begin
        answers_now(lookup_key, e.first, e.second);
      end
      pending.push_back(e);
      lookups_sent++;
    end
    if (rst_n === 1'b1 && core_prev_reset && lookup_valid === 1'b1 && core_check_on) begin
      first_probe_armed = 1'b1;
      first_probe_tag = lookup_tag;
      first_probe_seen = 1'b0;
    end
    core_prev_reset = (rst_n !== 1'b1);
  endfunction

  function core_pins_t core_negedge();
    bit valid;
    if (core_reset_left > 0) begin
      pin_rst_n = 1'b0;
      core_reset_left--;
    end else begin
      pin_rst_n = 1'b1;
    end

    if (core_check_on) check_result();

    valid = 1'b0;
    expect_next = 1'b0;
    if (timeline_on) begin
      logic [47:0] key;
      logic [15:0] tag;
      answer_t answer;
      if (timeline_step(key, tag, answer)) begin
        valid = 1'b1;
        pin_lookup_key = key;
        pin_lookup_tag = tag;
        expect_next = 1'b1;
        expect_answer = answer;
      end
    end else if (lookup_trace_on) begin
      check_trace_line();
      if (lookup_trace_index < lookup_trace_lines) begin
        logic [67:0] line;
        line = trace_lookups[lookup_trace_index];
        valid = line[64];
        pin_lookup_key = line[63:16];
        pin_lookup_tag = line[15:0];
      end
      lookup_trace_index++;
      if (lookup_trace_index >= expect_lines) lookup_trace_on = 1'b0;
    end else begin
      case (traffic_mode)
        TRAFFIC_RATE: valid = ($urandom_range(99) < traffic_rate);
        TRAFFIC_PATTERN: begin
          valid = traffic_bits[traffic_position];
          traffic_position = (traffic_position + 1) % traffic_length;
        end
        TRAFFIC_BURST: begin
          valid = traffic_position < burst_cycles || $urandom_range(99) < traffic_rate;
          traffic_position = (traffic_position + 1) % (burst_cycles + burst_gap);
        end
        default: valid = 1'b0;
      endcase
      if (valid) begin
        case (traffic_keys)
          KEY_FIXED: pin_lookup_key = fixed_key;
          KEY_RANDOM: pin_lookup_key = random_key();
          default: pin_lookup_key = traffic_key(rules, window_active ? window_after : rules);
        endcase
        pin_lookup_tag = next_tag;
        next_tag++;
      end
    end
    pin_lookup_valid = valid;
    if (capture_on && result_valid === 1'b1) captured[result_tag] = answer_t'({result_hit, result_rule});
    if (first_probe_armed && result_valid === 1'b1 && result_tag === first_probe_tag) begin
      first_probe_seen = 1'b1;
      first_probe_armed = 1'b0;
    end
    return '{pin_rst_n, pin_lookup_valid, pin_lookup_key, pin_lookup_tag, core_check_on};
  endfunction

  function fabric_pins_t fabric_negedge();
    fabric_cycle++;
    if (ahb_trace_on) ahb_trace_step();
    else fabric_step();
    return '{pin_hresetn, pin_ahb_hsel, pin_ahb_hwrite, pin_ahb_hready, pin_ahb_haddr, pin_ahb_htrans, pin_ahb_hsize,
             pin_ahb_hwdata, fabric_check_on, ahb_trace_on, shadow_ctrl[0]};
  endfunction

  function void fabric_posedge();
    if (hresetn !== 1'b1) fabric_check_on = 1'b1;
  endfunction

  // Waits are delays to a known clock edge plus 1 ps, because a timing
  // control on an event inside a class is polled at every time step. Times
  // are kept in ps against a time literal, since a class has no time unit
  // of its own in every simulator.
  function longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // the edge counts come from the time, since a wait may start in the time
  // step of an edge that the bench has not processed yet
  task core_cycles(int n);
    longint target;
    longint at_ps;
    if (n <= 0) return;
    target = (now_ps() - clk_first_ps) / clk_period_ps + 1 + n;
    at_ps = clk_first_ps + (target - 1) * clk_period_ps + 1;
    #((at_ps - now_ps()) * 1ps);
  endtask

  // n falling edges of hclk
  task fabric_cycles(int n);
    longint target;
    longint at_ps;
    if (n <= 0) return;
    target = (now_ps() - hclk_first_ps) / hclk_period_ps + n;
    at_ps = hclk_first_ps + target * hclk_period_ps + 1;
    #((at_ps - now_ps()) * 1ps);
  endtask

  // fabric side: AHB-Lite master, one transfer per address phase

  typedef struct packed {
    logic sel;
    logic write;
    logic [1:0] trans;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [7:0] other_wait;
    logic hold_reset;
    logic [31:0] id;
  } transfer_t;

  typedef struct packed {
    logic [2:0] status;
    logic [31:0] rdata;
    logic [63:0] cycle;
  } response_t;

  int fabric_reset_left = FABRIC_RESET_CYCLES - 1;
  int fabric_resets = 0;
  bit fabric_was_reset = 1'b1;
  longint fabric_release_cycle = 0;
  longint fabric_cycle = 0;
  bit random_idle_data = 1'b0;

  transfer_t transfer_queue[$];
  response_t transfer_results[int];
  int next_transfer_id = 0;
  bit address_valid = 1'b0;
  transfer_t address_phase = '0;
  bit data_valid = 1'b0;
  transfer_t data_phase = '0;
  bit error_seen = 1'b0;
  int other_wait_left = 0;

  // command acceptance and answer times
  int cmd_accepts = 0;
  longint cmd_accept_time = 0;
  bit irq_prev = 1'b0;
  int irq_rises = 0;
  longint irq_rise_time = 0;
  longint ahb_transfers = 0;
  longint ahb_errors = 0;

  // ahb trace
  int ahb_trace_index = 0;
  int ahb_trace_lines = 0;
  logic [91:0] register_trace[0:99999];

  function void complete(transfer_t x, int status, logic [31:0] rdata);
    response_t r;
    r.status = 3'(status);
    r.rdata = rdata;
    r.cycle = fabric_cycle;
    transfer_results[int'(x.id)] = r;
    if (show_transfers)
      note($sformatf("%s %h size %0d data %h: status %0d read %h", x.write ? "write" : "read", x.addr, x.size,
                     x.wdata, status, rdata));
  endfunction

  function void fabric_step();
    bit h;
    bit ready;
    bit data_done;

    if (fabric_reset_left > 0) begin
      pin_hresetn = 1'b0;
      fabric_reset_left--;
    end else begin
      pin_hresetn = 1'b1;
    end
    h = pin_hresetn;
    if (h && fabric_was_reset) fabric_release_cycle = fabric_cycle;

    // address phase of this cycle
    if (!address_valid && transfer_queue.size() > 0) begin
      address_phase = transfer_queue.pop_front();
      address_valid = 1'b1;
    end
    if (address_valid) begin
      pin_ahb_hsel = address_phase.sel;
      pin_ahb_htrans = address_phase.trans;
      pin_ahb_haddr = address_phase.addr;
      pin_ahb_hwrite = address_phase.write;
      pin_ahb_hsize = address_phase.size;
    end else begin
      pin_ahb_hsel = 1'b0;
      pin_ahb_htrans = 2'b00;
      if (random_idle_data) begin
        pin_ahb_haddr = 12'($urandom);
        pin_ahb_hwrite = 1'($urandom);
      end
    end

    // data phase of this cycle
    if (data_valid && data_phase.write && data_phase.trans[1]) pin_ahb_hwdata = data_phase.wdata;
    else if (random_idle_data) pin_ahb_hwdata = $urandom;

    if (data_valid && !data_phase.sel) ready = (other_wait_left == 0);
    else ready = ahb_hreadyout;
    pin_ahb_hready = ready;

    // responses seen in this cycle
    if (fabric_check_on) begin
      if (fabric_was_reset) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
          fail($sformatf("fabric outputs %b %b %h in reset, expected hreadyout 1, OKAY, zero data",
                         ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end else if (data_valid && data_phase.sel && data_phase.trans[1]) begin
        if (!error_seen) begin
          if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
            if (data_phase.write && ahb_hrdata !== 32'h0) fail($sformatf("hrdata %h in a write data phase", ahb_hrdata));
          end else if (!(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)) begin
            fail($sformatf("addr %h: response hreadyout %b hresp %b in the first data-phase cycle",
                           data_phase.addr, ahb_hreadyout, ahb_hresp));
          end
        end else if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)) begin
          fail($sformatf("addr %h: second ERROR cycle shows hreadyout %b hresp %b", data_phase.addr, ahb_hreadyout, ahb_hresp));
        end
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b outside a data phase", ahb_hreadyout, ahb_hresp));
        if (ahb_hrdata !== 32'h0) fail($sformatf("hrdata %h outside a read data phase", ahb_hrdata));
      end
      if (irq === 1'b1 && !irq_prev) begin
        irq_rises++;
        irq_rise_time = now_ps() - hclk_period_ps / 2;
        if (window_active && window_close_on_irq && core_resets == cmd_core_resets) close_window(cmd_predicted);
      end
      irq_prev = (irq === 1'b1);
    end

    // data phase completion
    data_done = 1'b1;
    if (data_valid) begin
      if (!data_phase.sel) begin
        if (!ready) begin
          data_done = 1'b0;
          other_wait_left--;
        end else begin
          complete(data_phase, h ? BUS_OKAY : BUS_RESET, '0);
        end
      end else if (data_phase.trans[1]) begin
        if (ahb_hreadyout === 1'b1) begin
          int status;
          status = (ahb_hresp === 1'b1) ? BUS_ERROR : BUS_OKAY;
          if (!h) status = BUS_RESET;
          if (status == BUS_ERROR) ahb_errors++;
          ahb_transfers++;
          if (status == BUS_OKAY && data_phase.write && data_phase.addr == A_CMD) begin
            cmd_accepts++;
            cmd_accept_time = now_ps() + hclk_period_ps / 2;
            if (window_active) window_open_time = cmd_accept_time;
          end
          complete(data_phase, status, ahb_hrdata);
        end else begin
          error_seen = 1'b1;
          data_done = 1'b0;
          if (!h) begin
            complete(data_phase, BUS_RESET, '0);
            data_done = 1'b1;
          end
        end
      end
    end

    // address phase taken at the end of this cycle
    if (data_done) begin
      data_valid = 1'b0;
      error_seen = 1'b0;
    end
    if (address_valid) begin
      if (!h) begin
        if (!address_phase.hold_reset) begin
          complete(address_phase, BUS_DROPPED, '0);
          address_valid = 1'b0;
        end
      end else if (ready) begin
        address_valid = 1'b0;
        if (address_phase.trans[1]) begin
          data_phase = address_phase;
          data_valid = 1'b1;
          other_wait_left = int'(address_phase.other_wait);
        end else begin
          complete(address_phase, BUS_OKAY, '0);
        end
      end
    end
    if (!h) begin
      data_valid = 1'b0;
      error_seen = 1'b0;
    end
    fabric_was_reset = !h;
  endfunction

  function void ahb_trace_step();
    logic [91:0] line;
    if (fabric_reset_left > 0) begin
      pin_hresetn = 1'b0;
      fabric_reset_left--;
    end else begin
      pin_hresetn = 1'b1;
    end
    if (ahb_trace_index >= ahb_trace_lines) begin
      pin_ahb_hsel = 1'b0;
      pin_ahb_htrans = 2'b00;
      pin_ahb_hready = 1'b1;
      ahb_trace_on = 1'b0;
      return;
    end
    line = register_trace[ahb_trace_index];
    pin_ahb_hsel = line[91];
    pin_ahb_hwrite = line[90];
    pin_ahb_htrans = line[89:88];
    pin_ahb_hready = line[87];
    pin_ahb_hsize = line[86:84];
    pin_ahb_haddr = line[79:68];
    pin_ahb_hwdata = line[67:36];
    if (ahb_hreadyout !== line[34] || ahb_hresp !== line[33] || irq !== line[32] || ahb_hrdata !== line[31:0]) begin
      fail($sformatf("ahb trace line %0d: hreadyout %b hresp %b irq %b hrdata %h, model %b %b %b %h",
                     ahb_trace_index, ahb_hreadyout, ahb_hresp, irq, ahb_hrdata,
                     line[34], line[33], line[32], line[31:0]));
    end
    checks++;
    ahb_trace_index++;
  endfunction

  task fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    fabric_cycles(1);
    fabric_reset_left = cycles;
    fabric_resets++;
    fabric_cycles(cycles + 1);
    shadow_reset();
  endtask

  // transfers
  function transfer_t make_transfer(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2,
                                      logic [1:0] trans = 2'b10, bit sel = 1'b1);
    transfer_t x;
    x = '0;
    x.sel = sel;
    x.write = write;
    x.trans = trans;
    x.size = size;
    x.addr = addr;
    x.wdata = data;
    return x;
  endfunction

  task ahb_push(transfer_t x, output int id);
    x.id = 32'(next_transfer_id);
    id = next_transfer_id;
    next_transfer_id++;
    transfer_queue.push_back(x);
  endtask

  task ahb_wait(int id, output response_t r);
    while (!transfer_results.exists(id)) fabric_cycles(1);
    r = transfer_results[id];
    transfer_results.delete(id);
  endtask

  task ahb_transfer(transfer_t x, output response_t r);
    int id;
    ahb_push(x, id);
    ahb_wait(id, r);
  endtask

  task reg_write(logic [11:0] addr, logic [31:0] data, output int status);
    response_t r;
    ahb_transfer(make_transfer(1'b1, addr, data), r);
    status = int'(r.status);
  endtask

  task reg_read(logic [11:0] addr, output logic [31:0] data, output int status);
    response_t r;
    ahb_transfer(make_transfer(1'b0, addr, '0), r);
    data = r.rdata;
    status = int'(r.status);
  endtask

  task write_ok(logic [11:0] addr, logic [31:0] data);
    int status;
    reg_write(addr, data, status);
    checks++;
    if (status != BUS_OKAY) fail($sformatf("write %h to %h: response %0d, expected OKAY", data, addr, status));
    else shadow_write(addr, data);
  endtask

  task read_ok(logic [11:0] addr, output logic [31:0] data);
    int status;
    reg_read(addr, data, status);
    checks++;
    if (status != BUS_OKAY) fail($sformatf("read of %h: response %0d, expected OKAY", addr, status));
  endtask

  task expect_read(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    read_ok(addr, data);
    if ((data & mask) !== (want & mask)) fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, addr, want, mask));
  endtask

  task expect_error(transfer_t x, string what);
    response_t r;
    ahb_transfer(x, r);
    checks++;
    if (r.status != BUS_ERROR) fail($sformatf("%s: response %0d, expected ERROR", what, r.status));
  endtask

  // register shadow
  logic [31:0] shadow_cmd = 32'h0;
  logic [31:0] shadow_range[6] = '{default: 32'h0000ff00};
  logic [31:0] shadow_table_addr = 32'h0;
  logic [127:0] shadow_table_data = '0;
  logic [31:0] shadow_cycles = 32'h0;

  function void shadow_reset();
    shadow_ctrl = 32'h0;
    shadow_cmd = 32'h0;
    for (int k = 0; k < 6; k++) shadow_range[k] = 32'h0000ff00;
    shadow_table_addr = 32'h0;
    shadow_table_data = '0;
    shadow_cycles = 32'h0;
  endfunction

  function void shadow_write(logic [11:0] addr, logic [31:0] data);
    if (addr == A_CTRL) shadow_ctrl = data & 32'h1;
    if (addr >= A_RANGE0 && addr < A_TABLE_ADDR) shadow_range[(addr - A_RANGE0) / 4] = data & 32'hffff;
    if (addr == A_TABLE_ADDR) shadow_table_addr = data & 32'hff0f;
  endfunction

  task check_registers(string what);
    expect_read(A_CTRL, shadow_ctrl, 32'hffffffff, {what, ": CTRL"});
    expect_read(A_CMD, shadow_cmd, 32'hffffffff, {what, ": CMD"});
    for (int k = 0; k < 6; k++)
      expect_read(A_RANGE0 + 12'(4 * k), shadow_range[k], 32'hffffffff, $sformatf("%s: RANGE%0d", what, k));
    expect_read(A_TABLE_ADDR, shadow_table_addr, 32'hffffffff, {what, ": TABLE_ADDR"});
    for (int i = 0; i < 4; i++)
      expect_read(A_TABLE_DATA0 + 12'(4 * i), shadow_table_data[32*i +: 32], 32'hffffffff, $sformatf("%s: TABLE_DATA%0d", what, i));
    expect_read(A_CYCLES, shadow_cycles, 32'hffffffff, {what, ": CYCLES"});
  endtask

  // commands

  int cmd_op = 0;
  int cmd_rule = 0;
  int cmd_predicted = OUT_DONE;
  int cmd_core_resets = 0;
  int cmd_irq_rises = 0;
  longint cmd_started = 0;
  longint cmd_measured = 0;
  int cmd_count = 0;
  bit keep_done = 1'b0;
  int cmd_outcomes[5] = '{default: 0};

  task read_status(output logic [31:0] status);
    read_ok(A_STATUS, status);
    if (status & 32'hffffffc0) fail($sformatf("STATUS reserved bits set: %h", status));
  endtask

  task wait_ready(int limit_cycles = 200000);
    logic [31:0] status;
    int n;
    n = 0;
    forever begin
      read_status(status);
      if ((status & ST_READY) && !(status & ST_BUSY)) break;
      n++;
      if (n > limit_cycles / 4) begin
        fail($sformatf("STATUS %h: READY never set or BUSY never cleared", status));
        break;
      end
      fabric_cycles(2);
    end
  endtask

  task write_ranges(bounds_t low, bounds_t high);
    int ids[6];
    response_t r;
    for (int k = 0; k < 6; k++) ahb_push(make_transfer(1'b1, A_RANGE0 + 12'(4 * k), {16'h0, high[k], low[k]}), ids[k]);
    for (int k = 0; k < 6; k++) begin
      ahb_wait(ids[k], r);
      if (r.status != BUS_OKAY) fail($sformatf("RANGE%0d write response %0d", k, r.status));
      else shadow_write(A_RANGE0 + 12'(4 * k), {16'h0, high[k], low[k]});
    end
  endtask

  // write the fields and CMD; the window opens at the edge that takes CMD
  task cmd_start(int op, int r, bounds_t low = '0, bounds_t high = '0, int expected = -1,
                           bit ranges = 1'b1, output bit accepted, input longint issue_edge = -1);
    RuleSet new_set;
    int status;
    if (op == OP_INSERT && ranges) write_ranges(low, high);
    if (op == OP_INSERT && !ranges) begin
      for (int k = 0; k < 6; k++) begin
        low[k] = shadow_range[k][7:0];
        high[k] = shadow_range[k][15:8];
      end
    end
    cmd_op = op;
    cmd_rule = r;
    cmd_predicted = predict(rules, op, r, low, high, class_rows, new_set);
    if (op == OP_READ && expected >= 0) cmd_predicted = expected;
    if (expected >= 0 && expected != cmd_predicted) begin
      fail($sformatf("%s rule %0d: the bench predicts %s, the reference model %s", op_name(op), r,
                     outcome_name(cmd_predicted), outcome_name(expected)));
      cmd_predicted = expected;
      if (expected != OUT_DONE) new_set = rules;
    end
    if (op != OP_READ) begin
      window_before = rules;
      window_after = new_set;
      window_clear = (op == OP_CLEAR);
      window_open_time = 64'h7fff_ffff_ffff_ffff;
      window_active = 1'b1;
    end
    cmd_core_resets = core_resets;
    cmd_irq_rises = irq_rises;
    if (issue_edge >= 0) issue_at(issue_edge);
    reg_write(A_CMD, {18'h0, 6'(r), 6'h0, 2'(op)}, status);
    checks++;
    accepted = (status == BUS_OKAY);
    if (!accepted) begin
      window_active = 1'b0;
      fail($sformatf("%s rule %0d: CMD write response %0d, expected OKAY", op_name(op), r, status));
      return;
    end
    cmd_started = cmd_accept_time;
    shadow_cmd = {18'h0, 6'(r), 6'h0, 2'(op)};

    // the outcome flags of the last command clear when this one is taken
    begin
      logic [31:0] status;
      read_status(status);
      checks++;
      if ((status & (ST_BUSY | ST_DONE | ST_OVERFLOW | ST_ABORTED | ST_REJECTED)) != ST_BUSY)
        fail($sformatf("%s rule %0d: STATUS %h just after CMD, expected BUSY and no outcome", op_name(op), r, status));
    end
  endtask

  // Hold the bus so that the next address phase is sampled at hclk rising
  // edge number edge, counted from time zero. The transfer is queued after the
  // falling edge before it, where the master takes it.
  task issue_at(longint rise);
    longint take_ps;
    take_ps = hclk_first_ps + rise * hclk_period_ps;
    if (now_ps() >= take_ps || transfer_queue.size() != 0 || address_valid) begin
      fail($sformatf("command for hclk edge %0d: the bus is not free in time", rise));
      return;
    end
    if (now_ps() < take_ps - hclk_period_ps + 1) #((take_ps - hclk_period_ps + 1 - now_ps()) * 1ps);
  endtask

  // the window closes when DONE is seen, by irq or by a STATUS read
  function void close_window(int outcome);
    if (!window_active) return;
    if (outcome == OUT_DONE) rules = window_after;
    else if (outcome != OUT_ABORTED) rules = window_before;
    window_active = 1'b0;
  endfunction

  task cmd_finish(bit use_irq, output int outcome, input int limit_cycles = 400000);
    logic [31:0] status;
    int n;
    longint done_time;
    RuleSet saved_before;
    RuleSet saved_after;
    outcome = OUT_NONE;
    n = 0;
    saved_before = window_before;
    saved_after = window_after;
    if (use_irq) begin
      // the window closes at the edge where irq rises
      window_close_on_irq = 1'b1;
      while (irq_rises == cmd_irq_rises && n < limit_cycles) begin
        fabric_cycles(8);
        n += 8;
      end
      done_time = irq_rise_time;
      read_status(status);
    end else begin
      forever begin
        read_status(status);
        if (status & ST_DONE) break;
        n += 2;
        if (n >= limit_cycles) break;
      end
      done_time = now_ps();
    end
    if (!(status & ST_DONE)) begin
      fail($sformatf("%s rule %0d: no DONE after %0d fabric cycles, STATUS %h", op_name(cmd_op), cmd_rule, n, status));
      window_close_on_irq = 1'b0;
      window_active = 1'b0;
      return;
    end
    outcome = outcome_of_status(status);
    cmd_measured = (done_time - cmd_started + clk_period_ps - 1) / clk_period_ps;
    checks++;
    if (core_resets != cmd_core_resets) begin
      if (outcome != OUT_ABORTED && outcome != cmd_predicted)
        fail($sformatf("%s rule %0d after a core reset: STATUS %h, expected ABORTED or %s", op_name(cmd_op), cmd_rule,
                       status, outcome_name(cmd_predicted)));
    end else if (outcome != cmd_predicted) begin
      fail($sformatf("%s rule %0d: STATUS %h gives %s, expected %s", op_name(cmd_op), cmd_rule, status,
                     outcome_name(outcome), outcome_name(cmd_predicted)));
    end
    if (outcome >= 0 && outcome < 5) cmd_outcomes[outcome]++;
    window_close_on_irq = 1'b0;
    if (window_active) begin
      close_window(outcome);
    end else if (outcome != cmd_predicted && core_resets == cmd_core_resets) begin
      if (outcome == OUT_DONE) rules = saved_after;
      else rules = saved_before;
    end
    read_ok(A_CYCLES, shadow_cycles);
    if (outcome != OUT_ABORTED) begin
      checks++;
      if (shadow_cycles == 0 || longint'(shadow_cycles) > cmd_measured)
        fail($sformatf("%s rule %0d: CYCLES %0d against %0d core cycles from CMD to DONE", op_name(cmd_op), cmd_rule,
                       shadow_cycles, cmd_measured));
    end
    cmd_count++;
    if (verbose) note($sformatf("%s rule %0d: %s after %0d core cycles", op_name(cmd_op), cmd_rule, outcome_name(outcome), cmd_measured));
    if (!keep_done) write_ok(A_STATUS, ST_DONE);
  endtask

  task command(int op, int r, bounds_t low = '0, bounds_t high = '0, int expected = -1,
                         bit use_irq = 1'b1, output int outcome);
    bit accepted;
    cmd_start(op, r, low, high, expected, 1'b1, accepted);
    outcome = OUT_NONE;
    if (accepted) cmd_finish(use_irq, outcome);
  endtask

  task insert_rule(int r, bounds_t low, bounds_t high, int expected = -1);
    int outcome;
    command(OP_INSERT, r, low, high, expected, 1'b1, outcome);
  endtask

  task delete_rule(int r, int expected = -1);
    int outcome;
    command(OP_DELETE, r, '0, '0, expected, 1'b1, outcome);
  endtask

  task clear_rules();
    int outcome;
    command(OP_CLEAR, 0, '0, '0, -1, 1'b1, outcome);
  endtask

  task read_table(int macro, int word, output logic [127:0] data, output int outcome);
    bit accepted;
    logic [31:0] part;
    int ids[4];
    response_t r;
    write_ok(A_TABLE_ADDR, {16'h0, 8'(word), 4'h0, 4'(macro)});
    cmd_start(OP_READ, 0, '0, '0, (macro > 12) ? OUT_REJECTED : OUT_DONE, 1'b1, accepted);
    outcome = OUT_NONE;
    data = 'x;
    if (!accepted) return;
    cmd_finish(shadow_ctrl[0], outcome);
    if (outcome == OUT_DONE) begin
      for (int i = 0; i < 4; i++) ahb_push(make_transfer(1'b0, A_TABLE_DATA0 + 12'(4 * i), '0), ids[i]);
      for (int i = 0; i < 4; i++) begin
        ahb_wait(ids[i], r);
        if (r.status != BUS_OKAY) fail("TABLE_DATA read response");
        data[32*i +: 32] = r.rdata;
      end
      shadow_table_data = data;
    end
  endtask

  task enable_irq();
    write_ok(A_CTRL, 32'h1);
  endtask

  task finish_run();
    drain_lookups();
    if (pending.size() != 0) fail($sformatf("%0d lookups without a result", pending.size()));
    $display("SUMMARY test=%s%s errors=%0d checks=%0d lookups=%0d results=%0d hits=%0d mixed=%0d commands=%0d ahb=%0d latency=%0d..%0d time=%0.1fus%s",
             test_name, (test_name == "trace" || test_name == "ahb_trace") ? {" case=", case_name} : "",
             errors, checks, lookups_sent, results_seen, hits_seen, both_answers_seen, cmd_count, ahb_transfers,
             (results_seen > 0) ? latency_min : 0, latency_max, now_ps() / 1.0e6, summary);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

