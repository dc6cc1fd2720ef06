-- command handshake between ahb_slave/cmd_sync (hclk) and update_seq (clk)

const
  FABRIC_RESET_CYCLES: 4;
  CORE_RESET_CYCLES: 12;
  RESPONSE_BOUND: 5;
  STALL_BOUND: 5;

  -- busy while the synchronized idle is low
  IDLE_BUSY: true;
  -- idle also needs the core ready and no request seen, one cycle late
  STRICT_IDLE: true;
  -- a command write in its data phase counts as busy
  DATA_PHASE_BUSY: true;
  -- a request seen when the initialization ends is answered aborted
  INIT_ABORT: true;

type
  tag_t: 0..2;
  status_t: enum { NORMAL, ABORTED };

  sync_t: record
    stage1: boolean;
    stage2: boolean;
    fresh: boolean;
  end;

  req_sync_t: record
    stage1: boolean;
    stage2: boolean;
    fresh: boolean;
    tag1: tag_t;
    tag2: tag_t;
  end;

var
  -- clocks and resets
  clk_edges: 0..3;
  fabric_reset: 0..FABRIC_RESET_CYCLES;
  core_reset: 0..CORE_RESET_CYCLES;

  -- fabric side; a tag stands for the held command fields
  req: boolean;
  write_pending: boolean;
  field_tag: tag_t;
  field_fresh: boolean;
  ack_sync: sync_t;
  idle_sync: sync_t;
  ready_sync: sync_t;

  -- core side
  req_sync: req_sync_t;
  running: boolean;
  run_tag: tag_t;
  ack: boolean;
  idle: boolean;
  ready: boolean;
  ready_q: boolean;
  initializing: boolean;
  result_tag: tag_t;
  result_status: status_t;
  result_fresh: boolean;

  -- observers
  started: boolean;
  effective: boolean;
  aborted_reported: boolean;
  first_cycle: boolean;
  waiting: 0..RESPONSE_BOUND;
  stalled: 0..STALL_BOUND;

function core_working(): boolean;
begin
  return running | initializing | core_reset > 0;
end;

function next_tag(t: tag_t): tag_t;
begin
  if t = 2 then
    return 0;
  end;
  return t + 1;
end;

-- A source that changed at the previous edge of either clock may be
-- captured old or new. One core period later the path has settled, because
-- every crossing path is bounded to one core period.
procedure sample(var s: sync_t; input: boolean; pick: boolean);
begin
  s.stage2 := s.stage1;
  if s.fresh then
    s.stage1 := pick;
  else
    s.stage1 := input;
  end;
end;

procedure hclk_edge(write: boolean; pick_ack: boolean; pick_idle: boolean;
                    pick_ready: boolean);
var
  req_before: boolean;
  ack_s: boolean;
  idle_s: boolean;
  ready_s: boolean;
  busy: boolean;
  wrote: boolean;
begin
  req_before := req;
  ack_s := ack_sync.stage2;
  idle_s := idle_sync.stage2;
  ready_s := ready_sync.stage2;
  wrote := false;

  sample(ack_sync, ack, pick_ack);
  sample(idle_sync, idle, pick_idle);
  sample(ready_sync, ready_q, pick_ready);

  if fabric_reset > 0 then
    cover "fabric reset during a walk" running;
    cover "fabric reset with a request open" req;
    req := false;
    write_pending := false;
    fabric_reset := fabric_reset - 1;
    first_cycle := fabric_reset = 0;
    waiting := 0;
    stalled := 0;
  else
    busy := req | ack_s;
    if IDLE_BUSY then
      busy := busy | !idle_s;
    end;
    if DATA_PHASE_BUSY then
      busy := busy | write_pending;
    end;

    -- data phase, answer or abort
    if write_pending then
      assert !req "command accepted while the previous one is unanswered";
      assert !running "command fields written while the core runs";
      field_tag := next_tag(field_tag);
      wrote := true;
      req := true;
      write_pending := false;
      started := false;
      effective := false;
      aborted_reported := false;
    elsif req & ack_s then
      assert result_tag = field_tag "stale acknowledge taken as the answer";
      assert !result_fresh "result read while the core writes it";
      cover "normal answer" result_status = NORMAL;
      req := false;
    elsif req & !ready_s then
      assert !effective "reported aborted although the command ran";
      cover "aborted on ready low" true;
      aborted_reported := true;
      req := false;
    end;

    -- address phase
    if write & ready_s & !busy then
      cover "command accepted in the first cycle after hresetn" first_cycle;
      write_pending := true;
    end;
    first_cycle := false;

    -- response and recovery bounds
    if req & !core_working() then
      assert waiting < RESPONSE_BOUND "request not answered";
      waiting := waiting + 1;
    else
      waiting := 0;
    end;
    if !req & !write_pending & !(ready_s & !busy) & !core_working() then
      assert stalled < STALL_BOUND "fabric never leaves busy";
      stalled := stalled + 1;
    else
      stalled := 0;
    end;
  end;

  field_fresh := wrote;
  result_fresh := false;
  req_sync.fresh := req != req_before;
  ack_sync.fresh := false;
  idle_sync.fresh := false;
  ready_sync.fresh := false;
  clk_edges := 0;
end;

procedure clk_edge(pick_req: boolean; finish: boolean);
var
  req_s: boolean;
  req_tag: tag_t;
  ack_before: boolean;
  idle_before: boolean;
  ready_before: boolean;
  start: boolean;
  abort: boolean;
  done: boolean;
  wrote: boolean;
begin
  req_s := req_sync.stage2;
  if req_s then
    req_tag := req_sync.tag2;
  end;
  ack_before := ack;
  idle_before := idle;
  ready_before := ready_q;
  wrote := false;

  -- request synchronizer, each stage carries the tag of the command it saw
  req_sync.stage2 := req_sync.stage1;
  if req_sync.stage1 then
    req_sync.tag2 := req_sync.tag1;
  else
    undefine req_sync.tag2;
  end;
  if req_sync.fresh then
    req_sync.stage1 := pick_req;
  else
    req_sync.stage1 := req;
  end;
  if req_sync.stage1 then
    req_sync.tag1 := field_tag;
  else
    undefine req_sync.tag1;
  end;

  if core_reset > 0 then
    cover "core reset during a walk" running;
    cover "core reset with a request open" req;
    running := false;
    undefine run_tag;
    ack := false;
    ready := false;
    ready_q := false;
    idle := !STRICT_IDLE;
    initializing := true;
    effective := false;
    core_reset := core_reset - 1;
  else
    start := req_s & ready_q & !running & !ack;
    abort := INIT_ABORT & req_s & ready & !ready_q;
    done := running & finish;

    if start then
      assert req_tag = field_tag "core starts from a stale request";
      assert !field_fresh "command fields read while the fabric writes them";
      assert !started "command executed twice";
      assert !aborted_reported "command runs after it was reported aborted";
      run_tag := req_tag;
      started := true;
      effective := true;
    end;
    if done then
      cover "result discarded after hresetn" !req & run_tag = field_tag;
      result_tag := run_tag;
      result_status := NORMAL;
      wrote := true;
      undefine run_tag;
    end;
    if abort then
      cover "aborted at the end of initialization" true;
      result_tag := req_tag;
      result_status := ABORTED;
      wrote := true;
    end;

    if STRICT_IDLE then
      idle := ready_q & !req_s & !running & !ack;
    end;
    running := (running | start) & !done;
    ack := done | abort | (ack & req_s);
    if !STRICT_IDLE then
      idle := !running & !ack;
    end;
    ready_q := ready;
    if initializing & finish then
      initializing := false;
      ready := true;
    end;
  end;

  field_fresh := false;
  result_fresh := wrote;
  req_sync.fresh := false;
  ack_sync.fresh := ack != ack_before;
  idle_sync.fresh := idle != idle_before;
  ready_sync.fresh := ready_q != ready_before;
  clk_edges := clk_edges + 1;
end;

-- power-up from an arbitrary state with both resets asserted
ruleset phase: 0..3; request: boolean; pending: boolean; acknowledge: boolean;
        walking: boolean; initialized: boolean; ack1: boolean; ack2: boolean;
        idle1: boolean; idle2: boolean; ready1: boolean; ready2: boolean;
        req1: boolean; req2: boolean do
  startstate "power up"
  begin
    clk_edges := phase;
    fabric_reset := FABRIC_RESET_CYCLES;
    core_reset := CORE_RESET_CYCLES;
    req := request;
    write_pending := pending;
    field_tag := 0;
    field_fresh := true;
    ack_sync.stage1 := ack1;
    ack_sync.stage2 := ack2;
    ack_sync.fresh := true;
    idle_sync.stage1 := idle1;
    idle_sync.stage2 := idle2;
    idle_sync.fresh := true;
    ready_sync.stage1 := ready1;
    ready_sync.stage2 := ready2;
    ready_sync.fresh := true;
    req_sync.stage1 := req1;
    req_sync.stage2 := req2;
    req_sync.fresh := true;
    if req1 then
      req_sync.tag1 := 2;
    else
      undefine req_sync.tag1;
    end;
    if req2 then
      req_sync.tag2 := 2;
    else
      undefine req_sync.tag2;
    end;
    running := walking;
    if walking then
      run_tag := 2;
    else
      undefine run_tag;
    end;
    ack := acknowledge;
    idle := idle1;
    ready := initialized;
    ready_q := ready2;
    initializing := !initialized;
    result_tag := 2;
    result_status := NORMAL;
    result_fresh := true;
    started := false;
    effective := false;
    aborted_reported := false;
    first_cycle := false;
    waiting := 0;
    stalled := 0;
  end;
end;

-- two or three clk edges fall between hclk edges (2.5 ns against 1.119 ns)
ruleset write: boolean; pick_ack: boolean; pick_idle: boolean;
        pick_ready: boolean do
  rule "hclk" clk_edges >= 2 & fabric_reset = 0 ==>
  begin
    hclk_edge(write, pick_ack, pick_idle, pick_ready);
  end;
end;

ruleset pick_ack: boolean; pick_idle: boolean; pick_ready: boolean do
  rule "hclk, hresetn low" clk_edges >= 2 & fabric_reset > 0 ==>
  begin
    hclk_edge(false, pick_ack, pick_idle, pick_ready);
  end;

  rule "hclk, hresetn falls" clk_edges >= 2 & fabric_reset = 0 ==>
  begin
    fabric_reset := FABRIC_RESET_CYCLES;
    hclk_edge(false, pick_ack, pick_idle, pick_ready);
  end;
end;

ruleset pick_req: boolean; finish: boolean do
  rule "clk" clk_edges < 3 ==>
  begin
    clk_edge(pick_req, finish);
  end;

  rule "clk, rst_n falls" clk_edges < 3 & core_reset = 0 ==>
  begin
    core_reset := CORE_RESET_CYCLES;
    clk_edge(pick_req, finish);
  end;
end;
