module update_seq
  import rfc_pkg::*;
#(
  parameter int unsigned QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cmd_start,
  input  logic [1:0] cmd_op,
  input  logic [5:0] cmd_rule,
  input  logic [5:0][7:0] cmd_low,
  input  logic [5:0][7:0] cmd_high,
  input  logic [3:0] cmd_macro,
  input  logic [7:0] cmd_word,
  output logic cmd_end,
  output logic [1:0] cmd_outcome,
  output logic [127:0] cmd_data,
  output logic busy,
  output logic ready,

  output logic force_miss,
  output logic [LOOKUP_MACROS-1:0] upd_req,
  output logic [LOOKUP_MACROS-1:0] upd_we,
  output logic [LOOKUP_MACROS-1:0][7:0] upd_addr,
  output logic [LOOKUP_MACROS-1:0][127:0] upd_wdata,
  input  logic [LOOKUP_MACROS-1:0] upd_gnt,
  input  logic [LOOKUP_MACROS-1:0][127:0] rd_data,

  output logic bitmap_a_ce,
  output logic bitmap_a_we,
  output logic [7:0] bitmap_a_addr,
  output logic [63:0] bitmap_a_wdata,
  input  logic [63:0] bitmap_a_rdata,
  output logic bitmap_b_ce,
  output logic bitmap_b_we,
  output logic [7:0] bitmap_b_addr,
  output logic [63:0] bitmap_b_wdata,
  input  logic [63:0] bitmap_b_rdata,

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

  localparam logic [7:0] WORD_LIVE = 8'd224;
  localparam logic [7:0] WORD_AFTER = 8'd228;
  localparam logic [63:0] LIVE_CHUNKS_INIT = 64'h0000_0001_0000_0001;
  localparam logic [LOOKUP_MACROS-1:0] MACROS_P0 = LOOKUP_MACROS'((1 << P0_TABLES) - 1) << MACRO_P0;
  localparam logic [LOOKUP_MACROS-1:0] MACROS_WIDE = ~MACROS_P0;

  typedef enum logic [3:0] {
    S_ZERO_WIDE,
    S_ZERO_P0,
    S_ZERO_WAIT,
    S_LIVE_SET,
    S_IDLE,
    S_READ_QUEUE,
    S_READ_WAIT,
    S_READ_BITMAP,
    S_WALK,
    S_RELEASE
  } seq_state_t;

  // bitmap macros, index 0 bitmap_a and 1 bitmap_b
  logic [1:0] bitmap_ce;
  logic [1:0] bitmap_we;
  logic [1:0][7:0] bitmap_addr;
  logic [1:0][63:0] bitmap_wdata;
  logic [1:0][63:0] bitmap_rdata;

  assign bitmap_a_ce = bitmap_ce[0];
  assign bitmap_a_we = bitmap_we[0];
  assign bitmap_a_addr = bitmap_addr[0];
  assign bitmap_a_wdata = bitmap_wdata[0];
  assign bitmap_b_ce = bitmap_ce[1];
  assign bitmap_b_we = bitmap_we[1];
  assign bitmap_b_addr = bitmap_addr[1];
  assign bitmap_b_wdata = bitmap_wdata[1];
  assign bitmap_rdata = {bitmap_b_rdata, bitmap_a_rdata};

  seq_state_t state;
  logic [7:0] counter;
  logic clearing;
  logic force_miss_held;
  logic [63:0] present;

  // lookup macro queue
  logic push;
  logic [LOOKUP_MACROS-1:0] push_macros;
  logic push_write;
  logic [7:0] push_addr;
  logic [127:0] push_data;
  logic [2:0] queue_used;
  logic read_valid;
  logic [127:0] read_data;
  logic queue_room;

  assign queue_room = queue_used < 3'(QUEUE_DEPTH);

  update_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_macros(push_macros),
    .push_write(push_write),
    .push_addr(push_addr),
    .push_data(push_data),
    .used(queue_used),
    .upd_req(upd_req),
    .upd_we(upd_we),
    .upd_addr(upd_addr),
    .upd_wdata(upd_wdata),
    .upd_gnt(upd_gnt),
    .rd_data(rd_data),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  // walk
  logic walk_start;
  logic walk_finish;
  logic walk_overflow;
  logic [1:0] walk_bitmap_ce;
  logic [1:0] walk_bitmap_we;
  logic [1:0][7:0] walk_bitmap_addr;
  logic [1:0][63:0] walk_bitmap_wdata;
  logic walk_push;
  logic [LOOKUP_MACROS-1:0] walk_push_macros;
  logic walk_push_write;
  logic [7:0] walk_push_addr;
  logic [127:0] walk_push_data;

  update_walk #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(walk_start),
    .op_delete(cmd_op == OP_DELETE),
    .rule(cmd_rule),
    .range_low(cmd_low),
    .range_high(cmd_high),
    .finish(walk_finish),
    .overflow(walk_overflow),
    .bitmap_ce(walk_bitmap_ce),
    .bitmap_we(walk_bitmap_we),
    .bitmap_addr(walk_bitmap_addr),
    .bitmap_wdata(walk_bitmap_wdata),
    .bitmap_rdata(bitmap_rdata),
    .push(walk_push),
    .push_macros(walk_push_macros),
    .push_write(walk_push_write),
    .push_addr(walk_push_addr),
    .push_data(walk_push_data),
    .queue_used(queue_used),
    .read_valid(read_valid),
    .read_word(read_data[19:0]),
    .match_table_start(match_table_start),
    .match_table_phase0(match_table_phase0),
    .match_candidate_valid(match_candidate_valid),
    .match_candidate_load(match_candidate_load),
    .match_candidate_row(match_candidate_row),
    .match_candidate_counts(match_candidate_counts),
    .match_candidate_bitmap(match_candidate_bitmap),
    .match_answer_valid(match_answer_valid),
    .match_answer_id(match_answer_id),
    .match_answer_new(match_answer_new),
    .match_answer_overflow(match_answer_overflow),
    .match_read_row(match_read_row),
    .match_read_bitmap(match_read_bitmap),
    .match_row_new(match_row_new),
    .match_row_live(match_row_live)
  );

  // command decode
  logic command;
  logic rejected;
  logic read_bitmap_macro;
  logic read_bitmap_b;
  logic read_no_macro;

  assign command = state == S_IDLE && cmd_start;
  assign rejected = cmd_op == OP_INSERT ? present[cmd_rule] : !present[cmd_rule];
  assign read_bitmap_macro = cmd_macro == 4'(MACRO_BITMAP_A) || cmd_macro == 4'(MACRO_BITMAP_B);
  assign read_bitmap_b = cmd_macro == 4'(MACRO_BITMAP_B);
  assign read_no_macro = cmd_macro > 4'(MACRO_BITMAP_B);
  assign walk_start = command && (cmd_op == OP_INSERT || cmd_op == OP_DELETE) && !rejected;

  // release copies the after-vectors over the live vectors, one word at a time
  logic [1:0] release_word;
  logic [1:0] release_phase;

  assign release_word = counter[3:2];
  assign release_phase = counter[1:0];

  // requests
  logic [1:0] next_ce;
  logic [1:0] next_we;
  logic [1:0][7:0] next_addr;
  logic [1:0][63:0] next_wdata;

  always_comb begin
    next_ce = '0;
    next_we = '0;
    next_addr = '0;
    next_wdata = '0;
    push = 1'b0;
    push_macros = '0;
    push_write = 1'b0;
    push_addr = '0;
    push_data = '0;
    case (state)
      S_ZERO_WIDE: begin
        if (queue_room) begin
          push = 1'b1;
          push_macros = MACROS_WIDE;
          push_write = 1'b1;
          push_addr = counter;
          next_ce = 2'b11;
          next_we = 2'b11;
          next_addr = {counter, counter};
        end
      end
      S_ZERO_P0: begin
        if (queue_room) begin
          push = 1'b1;
          push_macros = MACROS_P0;
          push_write = 1'b1;
          push_addr = counter;
        end
      end
      S_LIVE_SET: begin
        next_ce = 2'b11;
        next_we = 2'b11;
        next_addr = {2{WORD_LIVE + counter}};
        next_wdata = counter == 8'd0 ? {2{LIVE_CHUNKS_INIT}} : {2{64'd1}};
      end
      S_READ_QUEUE: begin
        push = 1'b1;
        push_macros[cmd_macro] = 1'b1;
        push_addr = cmd_macro < 4'(MACRO_P1) ? {2'd0, cmd_word[5:0]} : cmd_word;
      end
      S_READ_BITMAP: begin
        if (counter == 8'd0) begin
          next_ce[read_bitmap_b] = 1'b1;
          next_addr[read_bitmap_b] = cmd_word;
        end
      end
      S_WALK: begin
        next_ce = walk_bitmap_ce;
        next_we = walk_bitmap_we;
        next_addr = walk_bitmap_addr;
        next_wdata = walk_bitmap_wdata;
        push = walk_push;
        push_macros = walk_push_macros;
        push_write = walk_push_write;
        push_addr = walk_push_addr;
        push_data = walk_push_data;
      end
      S_RELEASE: begin
        if (release_phase != 2'd1) begin
          next_ce = 2'b11;
          next_we = {2{release_phase == 2'd2}};
          next_addr = release_phase == 2'd2 ? {2{WORD_LIVE + 8'(release_word)}} : {2{WORD_AFTER + 8'(release_word)}};
          next_wdata = bitmap_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_ce <= '0;
      bitmap_we <= '0;
    end else begin
      bitmap_ce <= next_ce;
      bitmap_we <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    bitmap_addr <= next_addr;
  end

  // write data is loaded only with a write, and the macro ignores it otherwise
  for (genvar k = 0; k < 2; k++) begin : g_bitmap_wdata
    logic wdata_clk;

    clock_gate u_cg_bitmap_wdata (
      .clk(clk),
      .enable(next_we[k]),
      .test_enable(scan_en),
      .gated_clk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      bitmap_wdata[k] <= next_wdata[k];
    end
  end

  // command sequence
  logic finish;
  logic [1:0] outcome;

  always_comb begin
    finish = 1'b0;
    outcome = OUTCOME_DONE;
    case (state)
      S_LIVE_SET: begin
        finish = counter == 8'd3 && clearing;
      end
      S_IDLE: begin
        if (command && (cmd_op == OP_INSERT || cmd_op == OP_DELETE) && rejected) begin
          finish = 1'b1;
          outcome = OUTCOME_REJECTED;
        end else if (command && cmd_op == OP_READ && read_no_macro) begin
          finish = 1'b1;
          outcome = OUTCOME_REJECTED;
        end
      end
      S_READ_WAIT: begin
        finish = read_valid;
      end
      S_READ_BITMAP: begin
        finish = counter == 8'd2;
      end
      S_WALK: begin
        finish = walk_finish && walk_overflow;
        outcome = OUTCOME_OVERFLOW;
      end
      S_RELEASE: begin
        finish = release_word == 2'd3 && release_phase == 2'd2;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_ZERO_WIDE;
      counter <= '0;
      clearing <= 1'b0;
      force_miss_held <= 1'b1;
      ready <= 1'b0;
      cmd_end <= 1'b0;
      cmd_outcome <= OUTCOME_DONE;
    end else begin
      cmd_end <= finish;
      if (finish) begin
        cmd_outcome <= outcome;
      end

      case (state)
        S_ZERO_WIDE: begin
          if (push) begin
            counter <= counter + 8'd1;
            if (counter == 8'd255) begin
              state <= S_ZERO_P0;
            end
          end
        end

        S_ZERO_P0: begin
          if (push) begin
            counter <= counter + 8'd1;
            if (counter == 8'd63) begin
              state <= S_ZERO_WAIT;
            end
          end
        end

        S_ZERO_WAIT: begin
          counter <= '0;
          if (queue_used == '0) begin
            force_miss_held <= 1'b0;
            state <= S_LIVE_SET;
          end
        end

        S_LIVE_SET: begin
          counter <= counter + 8'd1;
          if (counter == 8'd3) begin
            ready <= 1'b1;
            clearing <= 1'b0;
            state <= S_IDLE;
          end
        end

        S_IDLE: begin
          counter <= '0;
          if (command) begin
            case (cmd_op)
              OP_CLEAR: begin
                clearing <= 1'b1;
                force_miss_held <= 1'b1;
                state <= S_ZERO_WIDE;
              end
              OP_READ: begin
                if (read_no_macro) begin
                  state <= S_IDLE;
                end else if (read_bitmap_macro) begin
                  state <= S_READ_BITMAP;
                end else begin
                  state <= S_READ_QUEUE;
                end
              end
              default: begin
                if (!rejected) begin
                  state <= S_WALK;
                end
              end
            endcase
          end
        end

        S_READ_QUEUE: begin
          state <= S_READ_WAIT;
        end

        S_READ_WAIT: begin
          if (read_valid) begin
            state <= S_IDLE;
          end
        end

        S_READ_BITMAP: begin
          counter <= counter + 8'd1;
          if (counter == 8'd2) begin
            state <= S_IDLE;
          end
        end

        S_WALK: begin
          counter <= '0;
          if (walk_finish) begin
            state <= walk_overflow ? S_IDLE : S_RELEASE;
          end
        end

        S_RELEASE: begin
          if (release_phase == 2'd2) begin
            counter <= {4'd0, release_word + 2'd1, 2'd0};
          end else begin
            counter <= counter + 8'd1;
          end
          if (finish) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_ZERO_WIDE;
        end
      endcase
    end
  end

  // rule-present register, cleared by the initialization
  logic present_clk;

  clock_gate u_cg_present (
    .clk(clk),
    .enable(state == S_LIVE_SET || (state == S_RELEASE && finish)),
    .test_enable(scan_en),
    .gated_clk(present_clk)
  );

  always_ff @(posedge present_clk) begin
    if (state == S_LIVE_SET) begin
      present <= '0;
    end else begin
      present[cmd_rule] <= cmd_op == OP_INSERT;
    end
  end

  // read data
  logic cmd_data_clk;

  clock_gate u_cg_cmd_data (
    .clk(clk),
    .enable((state == S_READ_WAIT && read_valid) || (state == S_READ_BITMAP && counter == 8'd2)),
    .test_enable(scan_en),
    .gated_clk(cmd_data_clk)
  );

  always_ff @(posedge cmd_data_clk) begin
    if (state == S_READ_WAIT) begin
      cmd_data <= read_data;
    end else begin
      cmd_data <= {64'd0, bitmap_rdata[read_bitmap_b]};
    end
  end

  assign busy = state != S_IDLE;

  // the lookup presented in the start cycle of a clear is forced too
  assign force_miss = force_miss_held | (command && cmd_op == OP_CLEAR);

  // checks
  walk_alone: assert property (@(posedge clk) disable iff (!rst_n)
    state != S_WALK |-> !walk_finish);

  queue_empty_at_command: assert property (@(posedge clk) disable iff (!rst_n)
    command |-> queue_used == '0);

  // the release that frees IDs starts at least the pipeline depth after the last phase-0 write, so no lookup
  // that read an old phase-0 word is still in flight; checked at the macro pins, apart from the drain counter
  logic phase0_written;
  logic release_access;

  assign phase0_written = |(upd_gnt[MACRO_P0 +: P0_TABLES] & upd_we[MACRO_P0 +: P0_TABLES]);
  assign release_access = bitmap_a_ce | bitmap_b_ce;

  freed_after_lookups: assert property (@(posedge clk) disable iff (!rst_n)
    release_access && $past(state == S_RELEASE) |->
      !(phase0_written || $past(phase0_written, 1) || $past(phase0_written, 2) || $past(phase0_written, 3)
        || $past(phase0_written, 4) || $past(phase0_written, 5)));

endmodule
