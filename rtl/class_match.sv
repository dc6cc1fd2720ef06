module class_match #(
  parameter int unsigned CLASS_ROWS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] reserve,

  input  logic table_start,
  input  logic table_phase0,

  input  logic candidate_valid,
  input  logic candidate_load,
  input  logic [5:0] candidate_row,
  input  logic candidate_counts,
  input  logic [63:0] candidate_bitmap,

  output logic answer_valid,
  output logic [5:0] answer_id,
  output logic answer_new,
  output logic answer_overflow,

  input  logic [5:0] read_row,
  output logic [63:0] read_bitmap,
  output logic [63:0] row_new,
  output logic [63:0] row_live
);

  localparam int unsigned COUNT_BITS = 13;
  localparam int unsigned PHASE0_ROWS = 32;

  typedef logic [CLASS_ROWS-1:0] rows_t;

  function automatic rows_t lowest(input rows_t rows);
    return rows & (~rows + 1'b1);
  endfunction

  function automatic logic [5:0] encode(input rows_t onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < CLASS_ROWS; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  // candidate register, placed at the centre of the array
  logic cand_valid;
  logic cand_load;
  logic cand_counts;
  logic [5:0] cand_row;
  logic [63:0] cand_bitmap;
  logic clear;
  logic phase0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      clear <= 1'b1;
      phase0 <= 1'b0;
    end else begin
      cand_valid <= candidate_valid;
      clear <= table_start;
      if (table_start) begin
        phase0 <= table_phase0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_load <= candidate_load;
    cand_counts <= candidate_counts;
    cand_row <= candidate_row;
    cand_bitmap <= candidate_bitmap;
  end

  // rows
  logic [CLASS_ROWS-1:0][63:0] row_bitmap;
  rows_t row_valid;
  rows_t row_new_flag;
  logic [CLASS_ROWS-1:0][COUNT_BITS-1:0] row_count;

  // allocator state
  rows_t first_free;
  rows_t second_free;
  logic alloc_term;
  logic [6:0] free_count;

  // compare
  rows_t row_match;
  logic any_match;
  logic match_mode;
  logic load_mode;
  logic alloc_ready;
  logic alloc;
  logic overflow;
  rows_t load_select;

  for (genvar i = 0; i < CLASS_ROWS; i++) begin : g_compare
    assign row_match[i] = row_valid[i] & (row_bitmap[i] == cand_bitmap);
  end

  assign any_match = |row_match;
  assign match_mode = cand_valid & ~cand_load;
  assign load_mode = cand_valid & cand_load;
  assign alloc_ready = match_mode & alloc_term;
  assign alloc = alloc_ready & ~any_match;
  assign overflow = match_mode & ~alloc_term & ~any_match;
  assign load_select = load_mode ? rows_t'(1) << cand_row : '0;

  // loop endpoints: row gate enables, next allocation term, next free rows
  rows_t loop_row_write;
  logic loop_alloc_term_next;
  rows_t loop_first_free_next;
  rows_t loop_second_free_next;

  assign loop_row_write = ({CLASS_ROWS{alloc}} & first_free) | load_select | {CLASS_ROWS{clear}};

  for (genvar i = 0; i < CLASS_ROWS; i++) begin : g_row
    logic row_clk;
    logic [63:0] bitmap;
    logic valid;
    logic new_flag;

    clock_gate #(
      .STRONG(1'b1)
    ) u_gate (
      .clk(clk),
      .enable(loop_row_write[i]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    // a clear also goes through the gate; it is held high during reset
    always_ff @(posedge row_clk) begin
      bitmap <= cand_bitmap;
      valid <= ~clear;
      new_flag <= ~clear & ~cand_load;
    end

    assign row_bitmap[i] = bitmap;
    assign row_valid[i] = valid;
    assign row_new_flag[i] = new_flag;
  end

  // free rows, all from registers
  rows_t usable;
  rows_t free_rows;
  rows_t third_free;
  logic [6:0] usable_count;
  logic taken;

  for (genvar i = 0; i < CLASS_ROWS; i++) begin : g_usable
    assign usable[i] = ~phase0 | (i < PHASE0_ROWS);
  end

  assign free_rows = ~row_valid & usable;
  assign third_free = lowest(free_rows & ~first_free & ~second_free);
  assign usable_count = phase0 ? 7'(PHASE0_ROWS) : 7'(CLASS_ROWS);
  assign taken = alloc | load_mode;

  always_comb begin
    if (match_mode) begin
      loop_first_free_next = alloc ? second_free : first_free;
      loop_second_free_next = alloc ? third_free : second_free;
    end else begin
      loop_first_free_next = lowest(free_rows);
      loop_second_free_next = lowest(free_rows & ~first_free);
    end
  end

  // the free count takes the last cycle's row write one cycle late, so its own input stays out of the loop
  logic taken_last;
  logic [6:0] free_now;
  logic free_above_reserve;
  logic free_above_reserve_next;

  assign free_now = free_count - 7'(taken_last);
  assign free_above_reserve = free_now > 7'(reserve);
  assign free_above_reserve_next = free_now > 7'(reserve) + 7'd1;

  always_comb begin
    if (clear) begin
      loop_alloc_term_next = usable_count > 7'(reserve);
    end else if (taken) begin
      loop_alloc_term_next = free_above_reserve_next;
    end else begin
      loop_alloc_term_next = free_above_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free <= '0;
      second_free <= '0;
      alloc_term <= 1'b0;
      taken_last <= 1'b0;
      free_count <= '0;
    end else begin
      first_free <= loop_first_free_next;
      second_free <= loop_second_free_next;
      alloc_term <= loop_alloc_term_next;
      taken_last <= taken;
      if (clear) begin
        free_count <= usable_count;
      end else begin
        free_count <= free_now;
      end
    end
  end

  // answer stage: row register, then ID and count
  rows_t hit;
  logic hit_valid;
  logic hit_counts;
  logic hit_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_counts <= 1'b0;
    end else begin
      hit_valid <= match_mode;
      hit_counts <= match_mode & cand_counts;
    end
  end

  // the answer rows load with a compare, as hit_valid does
  logic hit_clk;

  clock_gate u_cg_hit (
    .clk(clk),
    .enable(match_mode),
    .test_enable(scan_en),
    .gated_clk(hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit <= row_match | ({CLASS_ROWS{alloc}} & first_free);
  end

  always_ff @(posedge clk) begin
    hit_overflow <= overflow;
  end

  logic [COUNT_BITS-1:0] hit_count;

  always_comb begin
    hit_count = '0;
    for (int i = 0; i < CLASS_ROWS; i++) begin
      hit_count = hit_count | (row_count[i] & {COUNT_BITS{hit[i]}});
    end
  end

  // each count is enabled from the answer registers and its clear, never from the loop
  for (genvar i = 0; i < CLASS_ROWS; i++) begin : g_count
    logic count_clk;
    logic [COUNT_BITS-1:0] count;

    clock_gate u_cg_count (
      .clk(clk),
      .enable(clear | (hit[i] & hit_counts)),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (clear) begin
        count <= '0;
      end else begin
        count <= hit_count + 1'b1;
      end
    end

    assign row_count[i] = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_id <= encode(hit);
    answer_new <= |(hit & row_new_flag);
    answer_overflow <= hit_overflow;
  end

  // readback for the bitmap write-back
  rows_t read_select;
  logic [63:0] read_word;

  assign read_select = rows_t'(1) << read_row;

  always_comb begin
    read_word = '0;
    for (int i = 0; i < CLASS_ROWS; i++) begin
      read_word = read_word | (row_bitmap[i] & {64{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    read_bitmap <= read_word;
  end

  rows_t live;

  for (genvar i = 0; i < CLASS_ROWS; i++) begin : g_live
    assign live[i] = |row_count[i];
  end

  assign row_new = 64'(row_new_flag);
  assign row_live = 64'(live);

  // invariants
  rows_t count_full;

  for (genvar i = 0; i < CLASS_ROWS; i++) begin : g_full
    assign count_full[i] = &row_count[i];
  end

  free_rows_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(first_free) && $onehot0(second_free));

  free_rows_lowest: assert property (@(posedge clk) disable iff (!rst_n)
    match_mode |-> first_free == lowest(free_rows) && second_free == lowest(free_rows & ~first_free));

  free_count_exact: assert property (@(posedge clk) disable iff (!rst_n)
    !clear |-> 32'(free_now) == $countones(free_rows));

  alloc_term_exact: assert property (@(posedge clk) disable iff (!rst_n)
    match_mode |-> alloc_term == free_above_reserve);

  alloc_has_row: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_ready |-> first_free != '0);

  no_write_to_valid_row: assert property (@(posedge clk) disable iff (!rst_n)
    !clear |-> (loop_row_write & row_valid) == '0);

  rows_unique: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(row_match));

  count_no_wrap: assert property (@(posedge clk) disable iff (!rst_n)
    hit_counts |-> (hit & count_full) == '0);

  phase0_rows_only: assert property (@(posedge clk) disable iff (!rst_n)
    phase0 && !clear |-> (row_valid & ~usable) == '0);

  clear_alone: assert property (@(posedge clk) disable iff (!rst_n)
    clear |-> !cand_valid);

endmodule
