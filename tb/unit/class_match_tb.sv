`timescale 1ns/1ps

module class_match_tb #(
  parameter int CLASS_ROWS = 64
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] reserve = '0;
  logic table_start = 1'b0;
  logic table_phase0 = 1'b0;
  logic candidate_valid = 1'b0;
  logic candidate_load = 1'b0;
  logic [5:0] candidate_row = '0;
  logic candidate_counts = 1'b0;
  logic [63:0] candidate_bitmap = '0;
  logic answer_valid;
  logic [5:0] answer_id;
  logic answer_new;
  logic answer_overflow;
  logic [5:0] read_row = '0;
  logic [63:0] read_bitmap;
  logic [63:0] row_new;
  logic [63:0] row_live;

  always #0.5 clk = ~clk;

  class_match #(
    .CLASS_ROWS(CLASS_ROWS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .reserve(reserve),
    .table_start(table_start),
    .table_phase0(table_phase0),
    .candidate_valid(candidate_valid),
    .candidate_load(candidate_load),
    .candidate_row(candidate_row),
    .candidate_counts(candidate_counts),
    .candidate_bitmap(candidate_bitmap),
    .answer_valid(answer_valid),
    .answer_id(answer_id),
    .answer_new(answer_new),
    .answer_overflow(answer_overflow),
    .read_row(read_row),
    .read_bitmap(read_bitmap),
    .row_new(row_new),
    .row_live(row_live)
  );

  // reference rows
  bit model_valid [64];
  bit model_new [64];
  logic [63:0] model_bitmap [64];
  int model_count [64];
  int model_rows;

  typedef struct {
    bit overflow;
    int id;
    bit is_new;
  } answer_t;

  answer_t expected [$];
  int errors = 0;
  int answers = 0;
  int overflows = 0;
  int allocations = 0;

  function automatic answer_t model_answer(logic [63:0] bitmap, bit counts);
    answer_t a;
    int free = 0;
    a.overflow = 1'b0;
    a.id = -1;
    for (int i = 0; i < model_rows; i++) begin
      if (model_valid[i] && model_bitmap[i] == bitmap) begin
        a.id = i;
      end
      if (!model_valid[i]) begin
        free++;
      end
    end
    if (a.id < 0 && free <= int'(reserve)) begin
      a.overflow = 1'b1;
      a.id = 0;
      a.is_new = 1'b0;
      return a;
    end
    if (a.id < 0) begin
      for (int i = model_rows - 1; i >= 0; i--) begin
        if (!model_valid[i]) begin
          a.id = i;
        end
      end
      model_valid[a.id] = 1'b1;
      model_new[a.id] = 1'b1;
      model_bitmap[a.id] = bitmap;
      model_count[a.id] = 0;
      allocations++;
    end
    if (counts) begin
      model_count[a.id]++;
    end
    a.is_new = model_new[a.id];
    return a;
  endfunction

  always @(posedge clk) begin
    if (rst_n && answer_valid) begin
      answer_t a;
      if (expected.size() == 0) begin
        $error("answer with none expected");
        errors++;
      end else begin
        a = expected.pop_front();
        answers++;
        if (answer_overflow !== a.overflow || (!a.overflow && (answer_id !== 6'(a.id) || answer_new !== a.is_new))) begin
          $error("answer id %0d new %0d overflow %0d, expected id %0d new %0d overflow %0d", answer_id, answer_new, answer_overflow, a.id, a.is_new, a.overflow);
          errors++;
        end
        if (a.overflow) begin
          overflows++;
        end
      end
    end
  end

  // stimulus
  task automatic start_table(bit phase0);
    @(negedge clk);
    table_start = 1'b1;
    table_phase0 = phase0;
    @(negedge clk);
    table_start = 1'b0;
    model_rows = phase0 ? 32 : CLASS_ROWS;
    for (int i = 0; i < 64; i++) begin
      model_valid[i] = 1'b0;
      model_new[i] = 1'b0;
      model_count[i] = 0;
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic load_row(int row, logic [63:0] bitmap);
    candidate_valid = 1'b1;
    candidate_load = 1'b1;
    candidate_row = 6'(row);
    candidate_bitmap = bitmap;
    @(negedge clk);
    candidate_valid = 1'b0;
    candidate_load = 1'b0;
    model_valid[row] = 1'b1;
    model_bitmap[row] = bitmap;
  endtask

  task automatic send(logic [63:0] bitmap, bit counts);
    candidate_valid = 1'b1;
    candidate_load = 1'b0;
    candidate_counts = counts;
    candidate_bitmap = bitmap;
    expected.push_back(model_answer(bitmap, counts));
    @(negedge clk);
    candidate_valid = 1'b0;
  endtask

  task automatic check_rows();
    repeat (4) @(negedge clk);
    for (int i = 0; i < 64; i++) begin
      if (row_new[i] !== (model_valid[i] && model_new[i])) begin
        $error("row %0d new %0d, expected %0d", i, row_new[i], model_new[i]);
        errors++;
      end
      if (row_live[i] !== (model_valid[i] && model_count[i] > 0)) begin
        $error("row %0d live %0d, expected count %0d", i, row_live[i], model_count[i]);
        errors++;
      end
      if (model_valid[i]) begin
        read_row = 6'(i);
        repeat (2) @(negedge clk);
        if (read_bitmap !== model_bitmap[i]) begin
          $error("row %0d reads %h, expected %h", i, read_bitmap, model_bitmap[i]);
          errors++;
        end
      end
    end
  endtask

  // a table with live rows loaded, then a burst of candidates from a small pool
  task automatic random_table(bit phase0, int live, int sends, int pool_size);
    logic [63:0] pool [];
    int row;
    pool = new[pool_size];
    foreach (pool[i]) begin
      pool[i] = {$urandom, $urandom} & {$urandom, $urandom};
      pool[i][7:0] = 8'(i);
    end
    start_table(phase0);
    row = 0;
    for (int n = 0; n < live && n < pool_size; n++) begin
      row = (row + 1 + $urandom_range(2)) % model_rows;
      if (!model_valid[row]) begin
        load_row(row, pool[n]);
      end
    end
    repeat (3) @(negedge clk);
    for (int n = 0; n < sends; n++) begin
      int pick = $urandom_range(pool_size - 1);
      send(pool[pick], $urandom_range(3) != 0);
      if ($urandom_range(7) == 0) begin
        @(negedge clk);
      end
    end
    check_rows();
  endtask

  // exactly reserve + 1 free rows: consecutive new classes must stop at the reserve
  task automatic boundary_table(int held);
    start_table(1'b0);
    for (int i = 0; i < model_rows - held; i++) begin
      load_row(i, {32'hCAFE_0000, 32'(i)});
    end
    repeat (3) @(negedge clk);
    for (int n = 0; n < held + 2; n++) begin
      send({32'hBEEF_0000, 32'(n)}, 1'b1);
    end
    send({32'hCAFE_0000, 32'd0}, 1'b1);
    check_rows();
  endtask

  // one row counted far beyond any table's candidates
  task automatic long_count();
    start_table(1'b0);
    load_row(5, 64'h1234);
    repeat (3) @(negedge clk);
    for (int n = 0; n < 5000; n++) begin
      send(64'h1234, 1'b1);
    end
    check_rows();
  endtask

  initial begin
    static int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int r = 0; r < 8; r++) begin
      reserve = 3'(r);
      boundary_table(r + 1);
      boundary_table(r);
    end
    reserve = '0;
    long_count();
    for (int t = 0; t < 40; t++) begin
      reserve = $urandom_range(3) == 0 ? 3'($urandom_range(7)) : 3'd0;
      random_table(1'($urandom_range(1)), $urandom_range(40), 300, 8 + $urandom_range(80));
    end

    repeat (6) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d answers missing", expected.size());
      errors++;
    end
    $display("answers %0d, allocations %0d, overflows %0d", answers, allocations, overflows);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
