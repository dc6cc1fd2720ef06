package rfc_tb_pkg;

  localparam int RULES = 64;
  localparam int CHUNKS = 6;
  localparam int CHUNK_ROWS = 32;
  localparam int CLASS_TABLES = 10;

  typedef logic [63:0] bitmap_t;
  typedef logic [5:0][7:0] bounds_t;

  typedef struct packed {
    logic hit;
    logic [5:0] rule;
  } answer_t;

  // loop bounds kept in variables so that the simulator does not unroll them
  int rule_count = 64;
  int chunk_count = 6;
  int value_count = 256;

  class RuleSet;
    bit present[64];
    bit [7:0] low[64][6];
    bit [7:0] high[64][6];

    function new();
      for (int r = 0; r < rule_count; r++) begin
        present[r] = 1'b0;
        for (int k = 0; k < chunk_count; k++) begin
          low[r][k] = 8'h00;
          high[r][k] = 8'hff;
        end
      end
    endfunction

    function RuleSet copy();
      RuleSet s;
      s = new();
      for (int r = 0; r < rule_count; r++) begin
        s.present[r] = present[r];
        for (int k = 0; k < chunk_count; k++) begin
          s.low[r][k] = low[r][k];
          s.high[r][k] = high[r][k];
        end
      end
      return s;
    endfunction

    function answer_t match(logic [47:0] key);
      answer_t a;
      a = '0;
      for (int r = 0; r < rule_count; r++) begin
        if (present[r]) begin
          bit ok;
          ok = 1'b1;
          for (int k = 0; k < chunk_count && ok; k++) begin
            if (key[47-8*k -: 8] < low[r][k] || key[47-8*k -: 8] > high[r][k]) ok = 1'b0;
          end
          if (ok) begin
            a.hit = 1'b1;
            a.rule = r[5:0];
            return a;
          end
        end
      end
      return a;
    endfunction

    function bit any();
      for (int r = 0; r < rule_count; r++) if (present[r]) return 1'b1;
      return 1'b0;
    endfunction
  endclass


  // command codes and outcomes as the registers carry them
  localparam int OP_INSERT = 0;
  localparam int OP_DELETE = 1;
  localparam int OP_CLEAR = 2;
  localparam int OP_READ = 3;

  localparam int OUT_DONE = 0;
  localparam int OUT_OVERFLOW = 1;
  localparam int OUT_REJECTED = 2;
  localparam int OUT_ABORTED = 3;
  localparam int OUT_NONE = 4;

  // minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 12;
  localparam int FABRIC_RESET_CYCLES = 4;

  // lookup traffic and key choices
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_RATE = 1;
  localparam int TRAFFIC_PATTERN = 2;
  localparam int TRAFFIC_BURST = 3;

  localparam int KEY_TRAFFIC = 0;
  localparam int KEY_FIXED = 1;
  localparam int KEY_RANDOM = 2;

  // transfer results
  localparam int BUS_OKAY = 0;
  localparam int BUS_ERROR = 1;
  localparam int BUS_DROPPED = 2;
  localparam int BUS_RESET = 3;

  // values handed from the bench to the pins at each falling edge
  typedef struct packed {
    logic rst_n;
    logic lookup_valid;
    logic [47:0] lookup_key;
    logic [15:0] lookup_tag;
    logic check_on;
  } core_pins_t;

  typedef struct packed {
    logic hresetn;
    logic hsel;
    logic hwrite;
    logic hready;
    logic [11:0] haddr;
    logic [1:0] htrans;
    logic [2:0] hsize;
    logic [31:0] hwdata;
    logic check_on;
    logic trace_on;
    logic irq_enable;
  } fabric_pins_t;

  // register map
  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_CMD = 12'h008;
  localparam logic [11:0] A_RANGE0 = 12'h00C;
  localparam logic [11:0] A_TABLE_ADDR = 12'h024;
  localparam logic [11:0] A_TABLE_DATA0 = 12'h028;
  localparam logic [11:0] A_CYCLES = 12'h038;

  localparam logic [31:0] ST_BUSY = 32'h01;
  localparam logic [31:0] ST_DONE = 32'h02;
  localparam logic [31:0] ST_OVERFLOW = 32'h04;
  localparam logic [31:0] ST_ABORTED = 32'h08;
  localparam logic [31:0] ST_READY = 32'h10;
  localparam logic [31:0] ST_REJECTED = 32'h20;

  function automatic string op_name(int op);
    case (op)
      OP_INSERT: return "insert";
      OP_DELETE: return "delete";
      OP_CLEAR: return "clear";
      default: return "read";
    endcase
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_DONE: return "DONE";
      OUT_OVERFLOW: return "OVERFLOW";
      OUT_REJECTED: return "REJECTED";
      OUT_ABORTED: return "ABORTED";
      default: return "none";
    endcase
  endfunction

  function automatic logic [31:0] status_outcome_bits(int outcome);
    case (outcome)
      OUT_OVERFLOW: return ST_OVERFLOW;
      OUT_REJECTED: return ST_REJECTED;
      OUT_ABORTED: return ST_ABORTED;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int outcome_of_status(logic [31:0] status);
    logic [2:0] flags;
    flags = {status[5], status[3], status[2]};
    case (flags)
      3'b000: return OUT_DONE;
      3'b001: return OUT_OVERFLOW;
      3'b010: return OUT_ABORTED;
      3'b100: return OUT_REJECTED;
      default: return -1;
    endcase
  endfunction

  function automatic logic [7:0] chunk_of(logic [47:0] key, int k);
    return key[47-8*k -: 8];
  endfunction

  function automatic logic [47:0] key_of_chunks(bounds_t chunks);
    logic [47:0] key;
    for (int k = 0; k < chunk_count; k++) key[47-8*k -: 8] = chunks[k];
    return key;
  endfunction

  function automatic bounds_t all_chunks(logic [7:0] value);
    bounds_t b;
    for (int k = 0; k < chunk_count; k++) b[k] = value;
    return b;
  endfunction

  function automatic RuleSet empty_set();
    RuleSet s;
    s = new();
    return s;
  endfunction

  function automatic RuleSet with_rule(RuleSet old_set, int r, bounds_t low, bounds_t high);
    RuleSet s;
    s = old_set.copy();
    s.present[r] = 1'b1;
    for (int k = 0; k < chunk_count; k++) begin
      s.low[r][k] = low[k];
      s.high[r][k] = high[k];
    end
    return s;
  endfunction

  function automatic RuleSet without_rule(RuleSet old_set, int r);
    RuleSet s;
    s = old_set.copy();
    s.present[r] = 1'b0;
    return s;
  endfunction

  function automatic bit covers(RuleSet s, int r, int k, int value);
    return s.present[r] && value >= int'(s.low[r][k]) && value <= int'(s.high[r][k]);
  endfunction

  // lowest present rule whose every chunk range holds the key's chunk
  function automatic answer_t classify(RuleSet s, logic [47:0] key);
    return s.match(key);
  endfunction

  function automatic string answer_text(answer_t a);
    if (a.hit) return $sformatf("hit %0d", a.rule);
    return "miss";
  endfunction

  // the rules covering each value of chunk k
  function automatic void chunk_bitmaps(RuleSet s, int k, ref bitmap_t of_value[256]);
    for (int v = 0; v < value_count; v++) of_value[v] = '0;
    for (int r = 0; r < rule_count; r++) begin
      if (s.present[r]) begin
        for (int v = int'(s.low[r][k]); v <= int'(s.high[r][k]); v++) of_value[v][r] = 1'b1;
      end
    end
  endfunction

  // distinct class bitmaps of the ten class tables in walk order (chunks 0 to
  // 5, phase-1 tables 0 to 2, phase 2), in one list where table t holds
  // entries first[t] to first[t+1]-1
  function automatic void distinct_classes(RuleSet s, ref bitmap_t classes[$], ref int first[11]);
    bitmap_t of_value[256];
    bit seen[bitmap_t];
    classes.delete();
    for (int k = 0; k < chunk_count; k++) begin
      first[k] = classes.size();
      chunk_bitmaps(s, k, of_value);
      seen.delete();
      for (int v = 0; v < value_count; v++) begin
        if (!seen.exists(of_value[v])) begin
          seen[of_value[v]] = 1'b1;
          classes.push_back(of_value[v]);
        end
      end
    end
    for (int j = 0; j < 3; j++) begin
      first[6+j] = classes.size();
      seen.delete();
      for (int x = first[2*j]; x < first[2*j+1]; x++) begin
        for (int y = first[2*j+1]; y < ((j == 2) ? first[6] : first[2*j+2]); y++) begin
          bitmap_t b;
          b = classes[x] & classes[y];
          if (!seen.exists(b)) begin
            seen[b] = 1'b1;
            classes.push_back(b);
          end
        end
      end
    end
    first[9] = classes.size();
    seen.delete();
    for (int x = first[6]; x < first[7]; x++) begin
      for (int y = first[7]; y < first[8]; y++) begin
        bitmap_t b;
        b = classes[x] & classes[y];
        if (!seen.exists(b)) begin
          seen[b] = 1'b1;
          classes.push_back(b);
        end
      end
    end
    first[10] = classes.size();
  endfunction

  function automatic string table_name(int t);
    if (t < 6) return $sformatf("chunk %0d", t);
    if (t < 9) return $sformatf("p1 table %0d", t - 6);
    return "p2 table";
  endfunction

  // A walk holds the live classes and the new ones at once, so a table
  // overflows when both together exceed its IDs. Returns the first such
  // table in walk order, or -1.
  function automatic int first_overflow(RuleSet old_set, RuleSet new_set, int rows,
                                        ref int live[10], ref int fresh[10]);
    bitmap_t old_classes[$];
    bitmap_t new_classes[$];
    int old_first[11];
    int new_first[11];
    bit seen[bitmap_t];
    int result;
    result = -1;
    distinct_classes(old_set, old_classes, old_first);
    distinct_classes(new_set, new_classes, new_first);
    for (int t = 0; t < CLASS_TABLES; t++) begin
      int capacity;
      capacity = (t < 6) ? CHUNK_ROWS : rows;
      seen.delete();
      for (int i = old_first[t]; i < old_first[t+1]; i++) seen[old_classes[i]] = 1'b1;
      live[t] = old_first[t+1] - old_first[t];
      fresh[t] = 0;
      for (int i = new_first[t]; i < new_first[t+1]; i++) begin
        if (!seen.exists(new_classes[i])) fresh[t]++;
      end
      if (result < 0 && live[t] + fresh[t] > capacity) result = t;
    end
    return result;
  endfunction

  function automatic void class_counts(RuleSet s, ref int counts[10]);
    bitmap_t classes[$];
    int first[11];
    distinct_classes(s, classes, first);
    for (int t = 0; t < CLASS_TABLES; t++) counts[t] = first[t+1] - first[t];
  endfunction

  // outcome of an insert or delete as the specification gives it
  function automatic int predict(RuleSet s, int op, int r, bounds_t low, bounds_t high,
                                 int rows, output RuleSet new_set);
    int live[10];
    int fresh[10];
    new_set = s;
    if (op == OP_CLEAR) begin
      new_set = empty_set();
      return OUT_DONE;
    end
    if (op == OP_READ) return OUT_DONE;
    if (op == OP_INSERT && s.present[r]) return OUT_REJECTED;
    if (op == OP_DELETE && !s.present[r]) return OUT_REJECTED;
    if (op == OP_INSERT) new_set = with_rule(s, r, low, high);
    else new_set = without_rule(s, r);
    if (first_overflow(s, new_set, rows, live, fresh) >= 0) begin
      new_set = s;
      return OUT_OVERFLOW;
    end
    return OUT_DONE;
  endfunction

  // a key that lies inside present rule r, with some chunks on the bounds
  function automatic logic [47:0] key_inside(RuleSet s, int r);
    bounds_t c;
    for (int k = 0; k < chunk_count; k++) begin
      int lo;
      int hi;
      lo = s.low[r][k];
      hi = s.high[r][k];
      if (lo > hi) begin
        c[k] = 8'($urandom);
      end else begin
        case ($urandom_range(3))
          0: c[k] = 8'(lo);
          1: c[k] = 8'(hi);
          default: c[k] = 8'(lo + $urandom_range(hi - lo));
        endcase
      end
    end
    return key_of_chunks(c);
  endfunction

  // a key just outside rule r in one chunk, inside in the others
  function automatic logic [47:0] key_edge(RuleSet s, int r);
    logic [47:0] key;
    int k;
    int lo;
    int hi;
    key = key_inside(s, r);
    k = $urandom_range(CHUNKS - 1);
    lo = s.low[r][k];
    hi = s.high[r][k];
    if ($urandom_range(1) == 0 && lo > 0) key[47-8*k -: 8] = 8'(lo - 1);
    else if (hi < 255) key[47-8*k -: 8] = 8'(hi + 1);
    return key;
  endfunction

  function automatic logic [47:0] random_key();
    return {16'($urandom), 32'($urandom)};
  endfunction

  // traffic key: mostly near rules of either set, some random
  function automatic logic [47:0] traffic_key(RuleSet a, RuleSet b);
    int pick;
    int r;
    RuleSet s;
    pick = $urandom_range(9);
    s = ($urandom_range(1) == 0) ? a : b;
    if (pick < 2 || !s.any()) return random_key();
    r = $urandom_range(RULES - 1);
    for (int i = 0; i < rule_count && !s.present[r]; i++) r = (r + 1) % RULES;
    if (pick < 8) return key_inside(s, r);
    return key_edge(s, r);
  endfunction

endpackage
