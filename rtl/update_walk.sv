module update_walk
  import rfc_pkg::*;
#(
  parameter int unsigned QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic op_delete,
  input  logic [5:0] rule,
  input  logic [5:0][7:0] range_low,
  input  logic [5:0][7:0] range_high,
  output logic finish,
  output logic overflow,

  output logic [1:0] bitmap_ce,
  output logic [1:0] bitmap_we,
  output logic [1:0][7:0] bitmap_addr,
  output logic [1:0][63:0] bitmap_wdata,
  input  logic [1:0][63:0] bitmap_rdata,

  output logic push,
  output logic [LOOKUP_MACROS-1:0] push_macros,
  output logic push_write,
  output logic [7:0] push_addr,
  output logic [127:0] push_data,
  input  logic [2:0] queue_used,
  input  logic read_valid,
  input  logic [19:0] read_word,

  output logic match_table_start,
  output logic match_table_phase0,
  output logic match_candidate_valid,
  output logic match_candidate_load,
  output logic [5:0] match_candidate_row,
  output logic match_candidate_counts,
  output logic [63:0] match_candidate_bitmap,
  input  logic match_answer_valid,
  input  logic [5:0] match_answer_id,
  input  logic match_answer_new,
  input  logic match_answer_overflow,
  output logic [5:0] match_read_row,
  input  logic [63:0] match_read_bitmap,
  input  logic [63:0] match_row_new,
  input  logic [63:0] match_row_live
);

  localparam logic [1:0] HALF_WHOLE = 2'd0;
  localparam logic [1:0] HALF_LOW = 2'd1;
  localparam logic [1:0] HALF_HIGH = 2'd2;
  localparam logic [7:0] WORD_LIVE = 8'd224;
  localparam logic [7:0] WORD_AFTER_OFFSET = 8'd4;
  localparam logic [7:0] WORD_REMAP = 8'd232;
  localparam int unsigned FETCH_AHEAD = 4;
  localparam int unsigned TABLE_P2 = 9;
  localparam int unsigned TABLE_P3 = 10;
  localparam int unsigned DRAIN_CYCLES = LOOKUP_LATENCY;

  function automatic logic [63:0] lowest(input logic [63:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [63:0] half_of(input logic [63:0] word, input logic [1:0] half);
    case (half)
      HALF_LOW: return {32'd0, word[31:0]};
      HALF_HIGH: return {32'd0, word[63:32]};
      default: return word;
    endcase
  endfunction

  typedef enum logic [4:0] {
    W_IDLE,
    W_LIVE,
    W_LOAD,
    W_OPERANDS,
    W_SETTLE,
    W_CANDIDATES,
    W_FLUSH,
    W_NEW_ROWS,
    W_AFTER,
    W_REMAP,
    W_NEXT,
    W_SWITCH_REMAP,
    W_SWITCH_WORDS,
    W_SWITCH_NEXT,
    W_DRAIN,
    W_STOP
  } walk_state_t;

  typedef struct packed {
    logic write;
    logic first;
    logic last;
    logic [7:0] x;
    logic [5:0] y;
  } place_t;

  typedef struct packed {
    logic load;
    logic counts;
    logic in_range;
    place_t place;
  } tag_t;

  walk_state_t state;
  logic [2:0] step;
  logic [3:0] table_index;
  logic stopping;

  // table layout
  logic table_phase0;
  logic table_phase3;
  logic own;
  logic [7:0] own_base;
  logic [7:0] live_word;
  logic [1:0] live_half;
  logic [7:0] operand_base;
  logic [7:0] operand_word;
  logic [1:0] operand_half;
  logic [3:0] out_macro;
  logic wide_groups;
  logic [7:0] remap_base;
  logic [2:0] chunk;
  logic [1:0] pair;

  assign chunk = table_index[2:0];
  assign pair = 2'(table_index - 4'd6);
  assign remap_base = WORD_REMAP + {3'd0, chunk[2:1], 2'd0};

  always_comb begin
    own = 1'b0;
    own_base = 8'd0;
    live_word = WORD_LIVE;
    live_half = HALF_WHOLE;
    operand_base = 8'd0;
    operand_word = WORD_LIVE;
    operand_half = HALF_WHOLE;
    out_macro = 4'(MACRO_P3);
    wide_groups = 1'b1;
    if (table_phase0) begin
      own = chunk[0];
      own_base = {1'b0, chunk[2:1], 5'd0};
      live_word = chunk[2] ? 8'd225 : 8'd224;
      live_half = chunk[2:1] == 2'd1 ? HALF_HIGH : HALF_LOW;
    end else if (table_index < 4'(TABLE_P2)) begin
      own = pair != 2'd0;
      own_base = pair == 2'd2 ? 8'd160 : 8'd96;
      live_word = pair == 2'd2 ? 8'd227 : 8'd226;
      operand_base = {1'b0, pair, 5'd0};
      operand_word = pair == 2'd2 ? 8'd225 : 8'd224;
      operand_half = pair == 2'd1 ? HALF_HIGH : HALF_LOW;
      out_macro = 4'(MACRO_P1) + 4'(pair);
      wide_groups = 1'b0;
    end else if (table_index == 4'(TABLE_P2)) begin
      own_base = 8'd160;
      live_word = 8'd227;
      operand_base = 8'd96;
      operand_word = 8'd226;
      out_macro = 4'(MACRO_P2);
    end else begin
      operand_base = 8'd160;
      operand_word = 8'd227;
    end
  end

  logic [63:0] own_data;

  assign own_data = bitmap_rdata[own];

  // class vectors: x and y still to send, all y of the table, live after the walk, new in the walk
  logic [63:0] vec_x;
  logic [63:0] vec_y;
  logic [63:0] vec_y_all;
  logic [63:0] after_x;
  logic [63:0] after_y;
  logic [63:0] new_x;
  logic [63:0] new_y;
  logic group_open;

  // chunk values: phase 0 candidates, then switch words and slots
  logic [7:0] value;
  logic value_in_range;

  logic [7:0] chunk_low;
  logic [7:0] chunk_high;

  // chunk_select is the one-hot of chunk, registered beside table_index
  logic [P0_TABLES-1:0] chunk_select;

  always_comb begin
    chunk_low = '0;
    chunk_high = '0;
    for (int k = 0; k < P0_TABLES; k++) begin
      chunk_low = chunk_low | (range_low[k] & {8{chunk_select[k]}});
      chunk_high = chunk_high | (range_high[k] & {8{chunk_select[k]}});
    end
  end

  assign value_in_range = value >= chunk_low && value <= chunk_high;

  // phase-0 words read ahead, for the candidates and for the switch
  logic [6:0] fetch_count;
  logic fetch_within;
  logic [2:0] fetch_open;
  logic [FETCH_AHEAD-1:0][19:0] fetch_word;
  logic [2:0] fetch_used;
  logic fetch_active;
  logic switch_step;
  logic switch_write;
  logic fetch_ready;
  logic fetch_push;
  logic fetch_pop;
  logic fetch_fill;

  assign fetch_active = table_phase0 && !stopping && (state == W_LIVE || state == W_LOAD || state == W_SETTLE || state == W_CANDIDATES || state == W_SWITCH_WORDS);
  assign fetch_ready = fetch_active && (state == W_SWITCH_WORDS ? fetch_within : !fetch_count[6]) && fetch_open < 3'(FETCH_AHEAD) && queue_used < 3'(QUEUE_DEPTH);
  assign fetch_push = fetch_ready && !switch_write;
  assign fetch_fill = read_valid && fetch_active;

  // remap of the chunk table being walked or switched
  logic [31:0] remap_changed;
  logic [31:0][4:0] remap_class;

  // issue
  logic issue;
  tag_t issue_tag;
  logic [63:0] x_onehot;
  logic [63:0] y_onehot;
  logic [5:0] x_index;
  logic [5:0] y_index;
  logic [63:0] group_mask;
  logic [63:0] y_rest;
  logic [63:0] y_after;
  logic y_last;
  logic group_new;
  logic skip_group;
  logic queue_room;
  logic pair_step;
  logic [4:0] value_class;
  logic [31:0] words_pending;

  assign x_onehot = lowest(vec_x);
  assign y_onehot = lowest(vec_y);
  assign x_index = encode(x_onehot);
  assign y_index = encode(y_onehot);
  assign group_mask = wide_groups ? 64'hFFFF << {y_index[5:4], 4'd0} : 64'hF << {y_index[5:2], 2'd0};
  assign y_rest = vec_y & ~y_onehot;
  assign y_last = (y_rest & group_mask) == '0;
  assign group_new = (new_x & x_onehot) != '0 || (new_y & group_mask) != '0;
  assign skip_group = table_phase3 && !group_open && !group_new;
  assign queue_room = 32'(queue_used) + words_pending < QUEUE_DEPTH;
  assign y_after = skip_group ? vec_y & ~group_mask : y_rest;
  assign value_class = fetch_word[0][5*value[1:0] +: 5];

  assign pair_step = state == W_CANDIDATES && !table_phase0 && !stopping && vec_x != '0 && vec_y_all != '0 && (skip_group || !(y_last && group_new) || queue_room);

  always_comb begin
    issue = 1'b0;
    issue_tag = '0;
    fetch_pop = 1'b0;
    if (state == W_LOAD && vec_x != '0) begin
      issue = 1'b1;
      issue_tag.load = 1'b1;
      issue_tag.place.y = x_index;
    end else if (state == W_CANDIDATES && table_phase0 && !stopping && fetch_used != '0) begin
      issue = 1'b1;
      issue_tag.counts = 1'b1;
      issue_tag.in_range = value_in_range;
      issue_tag.place.x = value;
      issue_tag.place.y = {1'b0, value_class};
      fetch_pop = value[1:0] == 2'd3;
    end else if (switch_step) begin
      fetch_pop = value[1:0] == 2'd3;
    end else if (pair_step && !skip_group) begin
      issue = 1'b1;
      issue_tag.counts = (after_x & x_onehot) != '0 && (after_y & y_onehot) != '0;
      issue_tag.place.write = group_new;
      issue_tag.place.first = !group_open;
      issue_tag.place.last = y_last;
      issue_tag.place.x = {2'd0, x_index};
      issue_tag.place.y = y_index;
    end
  end

  // tag pipeline, aligned with the answers of the array
  logic [5:1] tag_valid;
  tag_t tag1;
  tag_t tag2;
  place_t tag3;
  place_t tag4;
  place_t tag5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[1] <= issue;
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2] & ~tag2.load;
      tag_valid[4] <= tag_valid[3];
      tag_valid[5] <= tag_valid[4];
    end
  end

  // tag1 takes the issue every cycle, because issue comes too late for a gate; each later stage
  // loads when the stage before it is valid
  logic [5:2] tag_clk;

  for (genvar i = 2; i <= 5; i++) begin : g_tag
    clock_gate u_cg_tag (
      .clk(clk),
      .enable(tag_valid[i-1]),
      .test_enable(scan_en),
      .gated_clk(tag_clk[i])
    );
  end

  always_ff @(posedge clk) begin
    tag1 <= issue_tag;
  end

  always_ff @(posedge tag_clk[2]) begin
    tag2 <= tag1;
  end

  always_ff @(posedge tag_clk[3]) begin
    tag3 <= tag2.place;
  end

  always_ff @(posedge tag_clk[4]) begin
    tag4 <= tag3;
  end

  always_ff @(posedge tag_clk[5]) begin
    tag5 <= tag4;
  end

  logic [5:1] word_ahead;

  assign word_ahead[1] = tag_valid[1] & tag1.place.last & tag1.place.write;
  assign word_ahead[2] = tag_valid[2] & tag2.place.last & tag2.place.write;
  assign word_ahead[3] = tag_valid[3] & tag3.last & tag3.write;
  assign word_ahead[4] = tag_valid[4] & tag4.last & tag4.write;
  assign word_ahead[5] = tag_valid[5] & tag5.last & tag5.write;

  always_comb begin
    words_pending = '0;
    for (int i = 1; i <= 5; i++) begin
      words_pending = words_pending + 32'(word_ahead[i]);
    end
  end

  // candidates to the array
  logic [63:0] rule_bit;

  assign rule_bit = 64'd1 << rule;

  always_comb begin
    if (tag2.load) begin
      match_candidate_bitmap = own_data;
    end else if (table_phase0 && op_delete) begin
      match_candidate_bitmap = own_data & ~rule_bit;
    end else if (table_phase0 && tag2.in_range) begin
      match_candidate_bitmap = own_data | rule_bit;
    end else if (table_phase0) begin
      match_candidate_bitmap = own_data;
    end else begin
      match_candidate_bitmap = bitmap_rdata[0] & bitmap_rdata[1];
    end
  end

  assign match_candidate_valid = tag_valid[2] && !table_phase3;
  assign match_candidate_load = tag2.load;
  assign match_candidate_row = tag2.place.y;
  assign match_candidate_counts = tag2.counts;
  assign match_table_start = state == W_LIVE && step == 3'd0 && !table_phase3;
  assign match_table_phase0 = table_phase0;

  // phase 3: lowest rule of the pair, three stages like the array
  logic [63:0] p3_and;
  logic [6:0] p3_result;
  logic [6:0] p3_answer;

  // the pair words are only answered while the phase-3 table is walked
  logic p3_clk;

  clock_gate u_cg_p3_and (
    .clk(clk),
    .enable(table_phase3),
    .test_enable(scan_en),
    .gated_clk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_and <= bitmap_rdata[0] & bitmap_rdata[1];
  end

  always_ff @(posedge clk) begin
    p3_result <= {p3_and != '0, encode(lowest(p3_and))};
    p3_answer <= p3_result;
  end

  // answers; a word is written when its x or any of its y is new, because an entry for a new ID
  // may hold a stale class from an earlier walk even where the pair's answer is an old class
  logic answer;
  logic answer_overflow;
  logic [7:0] answer_slot_value;
  logic [3:0] answer_slot;
  logic [127:0] word_buf;
  logic [127:0] word_next;
  logic word_push;
  logic [7:0] word_addr;

  assign answer = tag_valid[5] && !stopping;
  assign answer_overflow = answer && !table_phase3 && match_answer_overflow;
  assign answer_slot_value = table_phase3 ? {1'b0, p3_answer} : {2'd0, match_answer_id};
  assign answer_slot = wide_groups ? tag5.y[3:0] : {2'd0, tag5.y[1:0]};
  assign word_next = (tag5.first ? '0 : word_buf) | (128'(answer_slot_value) << {answer_slot, 3'd0});
  assign word_addr = wide_groups ? {tag5.x[5:0], tag5.y[5:4]} : {tag5.x[4:0], tag5.y[4:2]};
  assign word_push = answer && !answer_overflow && !table_phase0 && tag5.last && tag5.write;

  logic word_buf_clk;

  clock_gate u_cg_word_buf (
    .clk(clk),
    .enable(answer && !table_phase0),
    .test_enable(scan_en),
    .gated_clk(word_buf_clk)
  );

  always_ff @(posedge word_buf_clk) begin
    word_buf <= word_next;
  end

  // new rows back to their bitmap words
  logic [2:1] row_back_valid;
  logic [5:0] row_back_id;

  // switch: each word read ahead is rewritten slot by slot through the remap
  logic switch_changed;
  logic switch_any_class;
  logic [4:0] switch_class;
  logic switch_slot_change;
  logic [19:0] switch_slot_word;
  logic switch_word_changed;
  logic [4:0] last_slot_class;
  logic last_slot_change;
  logic last_word_changed;
  logic [3:0] remap_word_flags;
  logic [5:0] switch_end;
  logic switch_in_range;
  logic [7:0] switch_first;
  logic [7:0] switch_next;

  assign switch_class = fetch_word[0][5*value[1:0] +: 5];
  assign switch_slot_change = remap_changed[switch_class] && (op_delete || switch_in_range);
  assign switch_word_changed = switch_changed || switch_slot_change;

  // the word is written on its last slot, whose class sits at a fixed place; this keeps the slot select
  // out of the push term
  assign last_slot_class = fetch_word[0][19:15];
  assign last_slot_change = remap_changed[last_slot_class] && (op_delete || switch_in_range);
  assign last_word_changed = switch_changed || last_slot_change;
  assign switch_step = state == W_SWITCH_WORDS && fetch_used != '0 && (value[1:0] != 2'd3 || !last_word_changed || queue_used < 3'(QUEUE_DEPTH));
  assign switch_write = state == W_SWITCH_WORDS && fetch_used != '0 && value[1:0] == 2'd3 && last_word_changed && queue_used < 3'(QUEUE_DEPTH);

  always_comb begin
    switch_slot_word = fetch_word[0];
    // each slot is written at a fixed index; the variable part-select this replaces became a
    // negative-based select in the netlist that the mutant runs simulate, which that simulator evaluates wrongly
    for (int slot = 0; slot < 4; slot++) begin
      if (switch_slot_change && value[1:0] == 2'(slot)) begin
        switch_slot_word[5*slot +: 5] = remap_class[switch_class];
      end
    end
  end

  // last word, read-ahead limit and range flag of the switch, all registered ahead so that the push term
  // starts from flip-flops
  logic [5:0] switch_end_next;

  assign switch_first = op_delete ? 8'd0 : {chunk_low[7:2], 2'd0};
  assign switch_next = value + 8'd1;
  assign switch_end_next = op_delete ? 6'd63 : chunk_high[7:2];

  always_ff @(posedge clk) begin
    if (state == W_SWITCH_REMAP) begin
      switch_end <= switch_end_next;
      fetch_within <= switch_first[7:2] <= switch_end_next;
    end else if (fetch_push) begin
      fetch_within <= fetch_count + 7'd1 <= {1'b0, switch_end};
    end
  end

  always_ff @(posedge clk) begin
    if (state == W_SWITCH_REMAP) begin
      switch_in_range <= switch_first >= chunk_low && switch_first <= chunk_high;
    end else if (switch_step) begin
      switch_in_range <= switch_next >= chunk_low && switch_next <= chunk_high;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_remap_flag
    assign remap_word_flags[i] = own_data[8*i+7] | own_data[8*i+39];
  end

  // bitmap macro requests, registered by the sequencer
  logic [63:0] after_merge;

  assign after_merge = live_half == HALF_HIGH ? {match_row_live[31:0], own_data[31:0]} : {own_data[63:32], match_row_live[31:0]};

  always_comb begin
    bitmap_ce = '0;
    bitmap_we = '0;
    bitmap_addr = '0;
    bitmap_wdata = '0;
    case (state)
      W_LIVE: begin
        if (step == 3'd0 && !table_phase3) begin
          bitmap_ce[own] = 1'b1;
          bitmap_addr[own] = live_word;
        end
      end
      W_LOAD: begin
        if (issue) begin
          bitmap_ce[own] = 1'b1;
          bitmap_addr[own] = own_base + {2'd0, x_index};
        end
      end
      W_OPERANDS: begin
        if (step < 3'd2) begin
          bitmap_ce = 2'b11;
          bitmap_addr[0] = operand_word + (step[0] ? WORD_AFTER_OFFSET : 8'd0);
          bitmap_addr[1] = operand_word + (step[0] ? WORD_AFTER_OFFSET : 8'd0);
        end
      end
      W_CANDIDATES: begin
        if (issue && table_phase0) begin
          bitmap_ce[own] = 1'b1;
          bitmap_addr[own] = own_base + {3'd0, value_class};
        end else if (issue) begin
          bitmap_ce = 2'b11;
          bitmap_addr[0] = operand_base + {2'd0, x_index};
          bitmap_addr[1] = operand_base + {2'd0, y_index};
        end
      end
      W_NEW_ROWS: begin
        if (row_back_valid[2]) begin
          bitmap_ce[own] = 1'b1;
          bitmap_we[own] = 1'b1;
          bitmap_addr[own] = own_base + {2'd0, row_back_id};
          bitmap_wdata[own] = match_read_bitmap;
        end
      end
      W_AFTER: begin
        if (!table_phase0) begin
          bitmap_ce[own] = 1'b1;
          bitmap_we[own] = 1'b1;
          bitmap_addr[own] = live_word + WORD_AFTER_OFFSET;
          bitmap_wdata[own] = match_row_live;
        end else if (chunk[2]) begin
          bitmap_ce[own] = 1'b1;
          bitmap_we[own] = 1'b1;
          bitmap_addr[own] = live_word + WORD_AFTER_OFFSET;
          bitmap_wdata[own] = {32'd0, match_row_live[31:0]};
        end else if (step == 3'd0 || step == 3'd2) begin
          bitmap_ce[own] = 1'b1;
          bitmap_we[own] = step == 3'd2;
          bitmap_addr[own] = live_word + WORD_AFTER_OFFSET;
          bitmap_wdata[own] = after_merge;
        end
      end
      W_REMAP: begin
        bitmap_ce[own] = 1'b1;
        bitmap_we[own] = 1'b1;
        bitmap_addr[own] = remap_base + {6'd0, step[1:0]};
        for (int i = 0; i < 8; i++) begin
          bitmap_wdata[own][8*i +: 8] = {remap_changed[{step[1:0], 3'(i)}], 2'd0, remap_class[{step[1:0], 3'(i)}]};
        end
      end
      W_SWITCH_REMAP: begin
        if (step < 3'd4) begin
          bitmap_ce[own] = 1'b1;
          bitmap_addr[own] = remap_base + {6'd0, step[1:0]};
        end
      end
      default: begin
      end
    endcase
  end

  // lookup macro requests
  assign push = fetch_ready || word_push || switch_write;

  always_comb begin
    push_macros = '0;
    push_write = 1'b0;
    push_addr = '0;
    push_data = '0;
    if (fetch_push) begin
      push_macros[MACRO_P0 + 32'(chunk)] = 1'b1;
      push_addr = {2'd0, fetch_count[5:0]};
    end else if (word_push) begin
      push_macros[out_macro] = 1'b1;
      push_write = 1'b1;
      push_addr = word_addr;
      push_data = word_next;
    end else if (switch_write) begin
      push_macros[MACRO_P0 + 32'(chunk)] = 1'b1;
      push_write = 1'b1;
      push_addr = {2'd0, value[7:2]};
      push_data = {108'd0, switch_slot_word};
    end
  end

  // sequence
  logic pipe_empty;

  assign pipe_empty = tag_valid == '0;

  // table index; its decodes are registered beside it, so that the push term starts from flip-flops
  logic [3:0] next_table_index;

  always_comb begin
    next_table_index = table_index;
    if (!answer_overflow) begin
      case (state)
        W_IDLE: begin
          if (start) begin
            next_table_index = '0;
          end
        end
        W_FLUSH: begin
          if (pipe_empty && table_phase3) begin
            next_table_index = '0;
          end
        end
        W_NEXT: begin
          next_table_index = table_index + 4'd1;
        end
        W_SWITCH_NEXT: begin
          if (chunk != 3'd5) begin
            next_table_index = table_index + 4'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index <= '0;
      table_phase0 <= 1'b1;
      table_phase3 <= 1'b0;
      chunk_select <= P0_TABLES'(1);
    end else begin
      table_index <= next_table_index;
      table_phase0 <= next_table_index < 4'd6;
      table_phase3 <= next_table_index == 4'(TABLE_P3);
      for (int k = 0; k < P0_TABLES; k++) begin
        chunk_select[k] <= next_table_index[2:0] == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= W_IDLE;
      step <= '0;
      stopping <= 1'b0;
      finish <= 1'b0;
      overflow <= 1'b0;
      fetch_count <= '0;
      fetch_open <= '0;
      fetch_used <= '0;
      group_open <= 1'b0;
      row_back_valid <= '0;
    end else begin
      finish <= 1'b0;
      row_back_valid[2] <= row_back_valid[1];
      row_back_valid[1] <= 1'b0;

      if (fetch_push) begin
        fetch_count <= fetch_count + 7'd1;
      end
      fetch_open <= fetch_open + 3'(fetch_push) - 3'(fetch_pop);
      fetch_used <= fetch_used + 3'(fetch_fill) - 3'(fetch_pop);

      if (answer_overflow) begin
        stopping <= 1'b1;
        state <= W_STOP;
      end else begin
        case (state)
          W_IDLE: begin
            if (start) begin
              state <= W_LIVE;
              step <= '0;
              stopping <= 1'b0;
              fetch_count <= '0;
              fetch_open <= '0;
              fetch_used <= '0;
            end
          end

          W_LIVE: begin
            step <= step + 3'd1;
            if (table_phase3) begin
              state <= W_OPERANDS;
              step <= '0;
            end else if (step == 3'd2) begin
              state <= W_LOAD;
              step <= '0;
            end
          end

          W_LOAD: begin
            if (vec_x == '0) begin
              state <= table_phase0 ? W_SETTLE : W_OPERANDS;
              step <= '0;
            end
          end

          W_OPERANDS: begin
            step <= step + 3'd1;
            if (step == 3'd3) begin
              state <= W_SETTLE;
              step <= '0;
            end
          end

          W_SETTLE: begin
            step <= step + 3'd1;
            group_open <= 1'b0;
            if (step == 3'd2) begin
              state <= W_CANDIDATES;
              step <= '0;
            end
          end

          W_CANDIDATES: begin
            if (table_phase0) begin
              if (issue && value == 8'd255) begin
                state <= W_FLUSH;
              end
            end else if (vec_x == '0 || vec_y_all == '0) begin
              state <= W_FLUSH;
            end else if (pair_step) begin
              if (y_after == '0) begin
                group_open <= 1'b0;
                if ((vec_x & ~x_onehot) == '0) begin
                  state <= W_FLUSH;
                end
              end else begin
                group_open <= !skip_group && !y_last;
              end
            end
          end

          W_FLUSH: begin
            if (pipe_empty) begin
              state <= table_phase3 ? W_SWITCH_REMAP : W_NEW_ROWS;
              step <= '0;
            end
          end

          W_NEW_ROWS: begin
            if (step == 3'd0) begin
              step <= 3'd1;
            end else if (vec_y != '0) begin
              row_back_valid[1] <= 1'b1;
            end else if (row_back_valid == '0) begin
              state <= W_AFTER;
              step <= '0;
            end
          end

          W_AFTER: begin
            step <= step + 3'd1;
            if (!table_phase0) begin
              state <= W_NEXT;
            end else if (chunk[2] || step == 3'd2) begin
              state <= W_REMAP;
              step <= '0;
            end
          end

          W_REMAP: begin
            step <= step + 3'd1;
            if (step == 3'd3) begin
              state <= W_NEXT;
            end
          end

          W_NEXT: begin
            state <= W_LIVE;
            step <= '0;
            fetch_count <= '0;
            fetch_open <= '0;
            fetch_used <= '0;
          end

          W_SWITCH_REMAP: begin
            step <= step + 3'd1;
            if (step == 3'd5) begin
              step <= '0;
              fetch_count <= {1'b0, switch_first[7:2]};
              fetch_open <= '0;
              fetch_used <= '0;
              if (!(switch_any_class || remap_word_flags != '0) || (!op_delete && chunk_low > chunk_high)) begin
                state <= W_SWITCH_NEXT;
              end else begin
                state <= W_SWITCH_WORDS;
              end
            end
          end

          W_SWITCH_WORDS: begin
            if (switch_step && value == {switch_end, 2'd3}) begin
              state <= W_SWITCH_NEXT;
            end
          end

          W_SWITCH_NEXT: begin
            step <= '0;
            if (chunk == 3'd5) begin
              state <= W_DRAIN;
            end else begin
              state <= W_SWITCH_REMAP;
            end
          end

          W_DRAIN: begin
            if (queue_used != '0) begin
              step <= '0;
            end else if (step == 3'(DRAIN_CYCLES - 1)) begin
              state <= W_IDLE;
              finish <= 1'b1;
              overflow <= 1'b0;
            end else begin
              step <= step + 3'd1;
            end
          end

          W_STOP: begin
            if (pipe_empty && queue_used == '0) begin
              state <= W_IDLE;
              finish <= 1'b1;
              overflow <= 1'b1;
            end
          end

          default: begin
            state <= W_IDLE;
          end
        endcase
      end
    end
  end

  // class vectors
  always_ff @(posedge clk) begin
    case (state)
      W_LIVE: begin
        if (step == 3'd2) begin
          vec_x <= half_of(own_data, live_half);
        end
      end
      W_LOAD: begin
        vec_x <= vec_x & ~x_onehot;
      end
      W_OPERANDS: begin
        if (step == 3'd2) begin
          vec_x <= half_of(bitmap_rdata[0], operand_half);
        end else if (step == 3'd3) begin
          vec_x <= vec_x | half_of(bitmap_rdata[0], operand_half);
          vec_y <= vec_y_all | half_of(bitmap_rdata[1], operand_half);
        end
      end
      W_CANDIDATES: begin
        if (pair_step && y_after == '0) begin
          vec_x <= vec_x & ~x_onehot;
          vec_y <= vec_y_all;
        end else if (pair_step) begin
          vec_y <= y_after;
        end
      end
      W_NEW_ROWS: begin
        if (step == 3'd0) begin
          vec_y <= match_row_new;
        end else begin
          vec_y <= y_rest;
        end
      end
      default: begin
      end
    endcase
  end

  // operand vectors, read on steps 2 and 3
  logic vec_y_all_clk;
  logic operands_clk;

  clock_gate u_cg_vec_y_all (
    .clk(clk),
    .enable(state == W_OPERANDS && (step == 3'd2 || step == 3'd3)),
    .test_enable(scan_en),
    .gated_clk(vec_y_all_clk)
  );

  clock_gate u_cg_operands (
    .clk(clk),
    .enable(state == W_OPERANDS && step == 3'd3),
    .test_enable(scan_en),
    .gated_clk(operands_clk)
  );

  always_ff @(posedge vec_y_all_clk) begin
    if (step == 3'd2) begin
      vec_y_all <= half_of(bitmap_rdata[1], operand_half);
    end else begin
      vec_y_all <= vec_y_all | half_of(bitmap_rdata[1], operand_half);
    end
  end

  always_ff @(posedge operands_clk) begin
    after_x <= half_of(bitmap_rdata[0], operand_half);
    after_y <= half_of(bitmap_rdata[1], operand_half);
    new_x <= half_of(bitmap_rdata[0], operand_half) & ~vec_x;
    new_y <= half_of(bitmap_rdata[1], operand_half) & ~vec_y_all;
  end

  // row write-back addresses
  always_ff @(posedge clk) begin
    if (state == W_NEW_ROWS && step != 3'd0) begin
      match_read_row <= y_index;
    end
    row_back_id <= match_read_row;
  end

  // chunk value counter
  always_ff @(posedge clk) begin
    case (state)
      W_SETTLE: begin
        value <= '0;
      end
      W_CANDIDATES: begin
        if (issue && table_phase0) begin
          value <= value + 8'd1;
        end
      end
      W_SWITCH_REMAP: begin
        value <= switch_first;
      end
      W_SWITCH_WORDS: begin
        if (switch_step) begin
          value <= switch_next;
        end
      end
      default: begin
      end
    endcase
  end

  // read-ahead words
  always_ff @(posedge clk) begin
    if (fetch_pop) begin
      for (int i = 0; i < FETCH_AHEAD - 1; i++) begin
        fetch_word[i] <= fetch_word[i+1];
      end
    end
    if (switch_step && !fetch_pop) begin
      fetch_word[0] <= switch_slot_word;
    end
    if (fetch_fill) begin
      fetch_word[fetch_used - 3'(fetch_pop)] <= read_word;
    end
  end

  // remap
  logic remap_clear;
  logic remap_answer;
  logic remap_switch;
  logic remap_clk;

  assign remap_clear = state == W_LIVE && table_phase0;
  assign remap_answer = answer && table_phase0 && !answer_overflow && match_answer_id != {1'b0, tag5.y[4:0]};
  assign remap_switch = state == W_SWITCH_REMAP && step >= 3'd2;

  clock_gate u_cg_remap (
    .clk(clk),
    .enable(remap_clear || remap_answer || remap_switch),
    .test_enable(scan_en),
    .gated_clk(remap_clk)
  );

  always_ff @(posedge remap_clk) begin
    if (remap_clear) begin
      remap_changed <= '0;
      remap_class <= '0;
    end else if (remap_answer) begin
      remap_changed[tag5.y[4:0]] <= 1'b1;
      remap_class[tag5.y[4:0]] <= match_answer_id[4:0];
    end else begin
      for (int i = 0; i < 8; i++) begin
        remap_changed[{step[1:0] - 2'd2, 3'(i)}] <= own_data[8*i+7];
        remap_class[{step[1:0] - 2'd2, 3'(i)}] <= own_data[8*i +: 5];
      end
    end
  end

  // switch words
  always_ff @(posedge clk) begin
    case (state)
      W_SWITCH_REMAP: begin
        if (step == 3'd0) begin
          switch_any_class <= 1'b0;
          switch_changed <= 1'b0;
        end else if (step >= 3'd2) begin
          switch_any_class <= switch_any_class || remap_word_flags != '0;
        end
      end
      W_SWITCH_WORDS: begin
        if (switch_step) begin
          switch_changed <= value[1:0] != 2'd3 && switch_word_changed;
        end
      end
      default: begin
      end
    endcase
  end

  // checks
  table_decodes: assert property (@(posedge clk) disable iff (!rst_n)
    table_phase0 == (table_index < 4'd6) && table_phase3 == (table_index == 4'(TABLE_P3))
      && chunk_select == P0_TABLES'((1 << chunk) & ((1 << P0_TABLES) - 1)));

  switch_range_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    state == W_SWITCH_WORDS |-> switch_in_range == value_in_range && switch_end == (op_delete ? 6'd63 : chunk_high[7:2])
      && fetch_within == (fetch_count <= {1'b0, switch_end}));

  one_push: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({fetch_push, word_push, switch_write}));

  answers_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    !table_phase3 |-> match_answer_valid == tag_valid[5]);

  word_room: assert property (@(posedge clk) disable iff (!rst_n)
    word_push |-> queue_used < 3'(QUEUE_DEPTH));

  fetch_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    fetch_used <= 3'(FETCH_AHEAD) && fetch_open <= 3'(FETCH_AHEAD));

  new_answer_from_new_class: assert property (@(posedge clk) disable iff (!rst_n)
    answer && !table_phase0 && !table_phase3 && !answer_overflow && match_answer_new |-> tag5.write);

  phase0_ids: assert property (@(posedge clk) disable iff (!rst_n)
    answer && table_phase0 && !answer_overflow |-> !match_answer_id[5]);

endmodule
