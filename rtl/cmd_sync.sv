module cmd_sync
  import rfc_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,
  input  logic cmd_accept,
  input  logic [1:0] accept_op,
  input  logic [5:0] accept_rule,
  input  logic [5:0][7:0] accept_low,
  input  logic [5:0][7:0] accept_high,
  input  logic [3:0] accept_macro,
  input  logic [7:0] accept_word,
  output logic fabric_busy,
  output logic fabric_ready,
  output logic answer,
  output logic answer_core,
  output logic [1:0] answer_outcome,
  output logic [31:0] answer_cycles,
  output logic [127:0] answer_data,

  input  logic clk,
  input  logic rst_n,
  output logic cmd_start,
  output logic [1:0] cmd_op,
  output logic [5:0] cmd_rule,
  output logic [5:0][7:0] cmd_low,
  output logic [5:0][7:0] cmd_high,
  output logic [3:0] cmd_macro,
  output logic [7:0] cmd_word,
  input  logic cmd_end,
  input  logic [1:0] cmd_outcome,
  input  logic [127:0] cmd_data,
  input  logic ready
);

  logic req;
  logic ack_seen;
  logic idle_seen;
  logic ready_seen;

  logic req_seen;
  logic ready_q;
  logic running;
  logic ack;
  logic idle;
  logic abort_now;
  logic [3:0][7:0] count;
  logic [7:0] count_low;
  logic [3:1][7:0] count_high;
  logic low_full;
  logic [3:1] byte_carry;
  logic [1:0] held_outcome;
  logic [31:0] held_cycles;
  logic [127:0] held_data;

  logic command_clk;
  logic count_high_clk;
  logic held_cycles_clk;
  logic held_data_clk;

  // fabric side: request and held command fields
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req <= 1'b0;
    end else if (cmd_accept) begin
      req <= 1'b1;
    end else if (answer) begin
      req <= 1'b0;
    end
  end

  clock_gate u_cg_command (
    .clk(hclk),
    .enable(cmd_accept),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  // no reset, so a fabric reset cannot change the fields under a running command
  always_ff @(posedge command_clk) begin
    cmd_op <= accept_op;
    cmd_rule <= accept_rule;
    cmd_low <= accept_low;
    cmd_high <= accept_high;
    cmd_macro <= accept_macro;
    cmd_word <= accept_word;
  end

  sync_2ff u_ack_sync (
    .clk(hclk),
    .d(ack),
    .q(ack_seen)
  );

  sync_2ff u_idle_sync (
    .clk(hclk),
    .d(idle),
    .q(idle_seen)
  );

  sync_2ff u_ready_sync (
    .clk(hclk),
    .d(ready_q),
    .q(ready_seen)
  );

  // answer from the core, or an abort once the core is seen in reset
  assign answer = req & (ack_seen | ~ready_seen);
  assign answer_core = ack_seen;
  assign answer_outcome = ack_seen ? held_outcome : OUTCOME_ABORTED;
  assign answer_cycles = held_cycles;
  assign answer_data = held_data;

  assign fabric_busy = req | ack_seen | ~idle_seen;
  assign fabric_ready = ready_seen;

  // core side
  sync_2ff u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_seen)
  );

  assign cmd_start = req_seen & ready_q & ~running & ~ack;

  // a request already open when the initialization ends is answered here and never run
  assign abort_now = req_seen & ready & ~ready_q;

  // idle falls at the edge that takes a request, and rises a cycle after ack falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      running <= 1'b0;
      ack <= 1'b0;
      idle <= 1'b0;
    end else begin
      ready_q <= ready;
      running <= (running | cmd_start) & ~cmd_end;
      ack <= cmd_end | abort_now | (ack & req_seen);
      idle <= ready_q & ~req_seen & ~running & ~ack;
    end
  end

  // command length, counted from the start cycle to the end cycle inclusive.
  // the low byte's carry is registered one cycle ahead, so no carry chain is longer than a byte.
  // the low byte counts in almost every cycle of a command, so only the upper bytes are gated
  assign count = {count_high, count_low};
  assign byte_carry[1] = low_full;
  assign byte_carry[2] = low_full & (count[1] == 8'hff);
  assign byte_carry[3] = byte_carry[2] & (count[2] == 8'hff);

  clock_gate u_cg_count_high (
    .clk(clk),
    .enable(cmd_start | (running & low_full)),
    .test_enable(scan_en),
    .gated_clk(count_high_clk)
  );

  always_ff @(posedge clk) begin
    if (cmd_start) begin
      count_low <= 8'd2;
      low_full <= 1'b0;
    end else if (running) begin
      count_low <= count_low + 8'd1;
      low_full <= count_low == 8'hfe;
    end
  end

  always_ff @(posedge count_high_clk) begin
    for (int b = 1; b < 4; b++) begin
      if (cmd_start) begin
        count_high[b] <= 8'd0;
      end else begin
        count_high[b] <= count_high[b] + 8'(byte_carry[b]);
      end
    end
  end

  // held results, stable from the rise of ack until the next command ends
  clock_gate u_cg_held_cycles (
    .clk(clk),
    .enable(cmd_end | abort_now),
    .test_enable(scan_en),
    .gated_clk(held_cycles_clk)
  );

  clock_gate u_cg_held_data (
    .clk(clk),
    .enable(cmd_end),
    .test_enable(scan_en),
    .gated_clk(held_data_clk)
  );

  always_ff @(posedge held_cycles_clk) begin
    if (cmd_end) begin
      held_outcome <= cmd_outcome;
      held_cycles <= running ? count : 32'd1;
    end else begin
      held_outcome <= OUTCOME_ABORTED;
      held_cycles <= 32'd0;
    end
  end

  always_ff @(posedge held_data_clk) begin
    held_data <= cmd_data;
  end

  // four-phase order
  req_rises_after_ack: assert property (@(posedge hclk) disable iff (!hresetn) $rose(req) |-> !ack_seen);

  fields_held: assert property (@(posedge hclk) disable iff (!hresetn) req && $past(req) |-> $stable({cmd_op, cmd_rule, cmd_low, cmd_high, cmd_macro, cmd_word}));

  ack_rises_on_answer: assert property (@(posedge clk) disable iff (!rst_n) $rose(ack) |-> $past(running) || $past(req_seen));

  ack_falls_after_request: assert property (@(posedge clk) disable iff (!rst_n) $fell(ack) && $past(rst_n) |-> !$past(req_seen));

  results_held: assert property (@(posedge clk) disable iff (!rst_n) ack && $past(ack) |-> $stable({held_outcome, held_cycles, held_data}));

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) cmd_start |-> !running && !ack && ready_q);

endmodule
