module ahb_slave
  import rfc_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,

  input  logic ahb_hsel,
  input  logic ahb_hwrite,
  input  logic ahb_hready,
  input  logic [11:0] ahb_haddr,
  // htrans[0] and hwdata[31:16] carry nothing that the register map uses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic irq,

  output logic cmd_accept,
  output logic [1:0] accept_op,
  output logic [5:0] accept_rule,
  output logic [5:0][7:0] accept_low,
  output logic [5:0][7:0] accept_high,
  output logic [3:0] accept_macro,
  output logic [7:0] accept_word,
  input  logic busy,
  input  logic ready,
  input  logic answer,
  input  logic answer_core,
  input  logic [1:0] answer_outcome,
  input  logic [31:0] answer_cycles,
  input  logic [127:0] answer_data
);

  // register index, haddr[5:2]
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_CMD = 4'd2;
  localparam logic [3:0] REG_RANGE0 = 4'd3;
  localparam logic [3:0] REG_TABLE_ADDR = 4'd9;
  localparam logic [3:0] REG_TABLE_DATA0 = 4'd10;
  localparam logic [3:0] REG_CYCLES = 4'd14;

  logic taken;
  logic [3:0] index;
  logic mapped;
  logic refused;
  logic bad;

  logic read_phase;
  logic write_phase;
  logic error_first;
  logic error_second;
  logic [3:0] phase_index;
  logic [31:0] read_word;

  logic irq_en;
  logic done;
  logic overflow;
  logic aborted;
  logic rejected;
  logic [1:0] cmd_op;
  logic [5:0] cmd_rule;
  logic [5:0][7:0] range_low;
  logic [5:0][7:0] range_high;
  logic [3:0] table_macro;
  logic [7:0] table_word;
  logic [3:0][31:0] table_data;
  logic [31:0] cycles;

  logic command_clk;
  logic table_address_clk;
  logic table_data_clk;
  logic cycles_clk;

  // address phase
  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index = ahb_haddr[5:2];
  assign mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (index != 4'd15);

  // a command write still in its data phase counts as busy, since its request rises at this edge
  assign refused = ahb_hwrite & (index == REG_CMD) & (busy | ~ready | cmd_accept);
  assign bad = ~mapped | (ahb_hsize != 3'b010) | refused;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      read_phase <= taken & ~ahb_hwrite & ~bad;
      write_phase <= taken & ahb_hwrite & ~bad;
      error_first <= taken & bad;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    phase_index <= index;
  end

  // two-cycle error response
  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // command acceptance
  assign cmd_accept = write_phase & (phase_index == REG_CMD);
  assign accept_op = ahb_hwdata[1:0];
  assign accept_rule = ahb_hwdata[13:8];
  assign accept_low = range_low;
  assign accept_high = range_high;
  assign accept_macro = table_macro;
  assign accept_word = table_word;

  // register writes at the end of the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_en <= 1'b0;
    end else if (write_phase) begin
      if (phase_index == REG_CTRL) begin
        irq_en <= ahb_hwdata[0];
      end
    end
  end

  // gated registers take their reset through the gate, so a reset opens it
  clock_gate u_cg_command (
    .clk(hclk),
    .enable(~hresetn | cmd_accept),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!hresetn) begin
      cmd_op <= 2'd0;
      cmd_rule <= 6'd0;
    end else begin
      cmd_op <= ahb_hwdata[1:0];
      cmd_rule <= ahb_hwdata[13:8];
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_range
    logic range_clk;
    logic [7:0] low;
    logic [7:0] high;

    clock_gate u_cg_range (
      .clk(hclk),
      .enable(~hresetn | (write_phase & (phase_index == REG_RANGE0 + 4'(k)))),
      .test_enable(scan_en),
      .gated_clk(range_clk)
    );

    always_ff @(posedge range_clk) begin
      if (!hresetn) begin
        low <= 8'h00;
        high <= 8'hff;
      end else begin
        low <= ahb_hwdata[7:0];
        high <= ahb_hwdata[15:8];
      end
    end

    assign range_low[k] = low;
    assign range_high[k] = high;
  end

  clock_gate u_cg_table_address (
    .clk(hclk),
    .enable(~hresetn | (write_phase & (phase_index == REG_TABLE_ADDR))),
    .test_enable(scan_en),
    .gated_clk(table_address_clk)
  );

  always_ff @(posedge table_address_clk) begin
    if (!hresetn) begin
      table_macro <= 4'd0;
      table_word <= 8'd0;
    end else begin
      table_macro <= ahb_hwdata[3:0];
      table_word <= ahb_hwdata[15:8];
    end
  end

  // results of an answer
  clock_gate u_cg_table_data (
    .clk(hclk),
    .enable(~hresetn | (answer & (cmd_op == OP_READ) & (answer_outcome == OUTCOME_DONE))),
    .test_enable(scan_en),
    .gated_clk(table_data_clk)
  );

  clock_gate u_cg_cycles (
    .clk(hclk),
    .enable(~hresetn | (answer & answer_core)),
    .test_enable(scan_en),
    .gated_clk(cycles_clk)
  );

  always_ff @(posedge table_data_clk) begin
    if (!hresetn) begin
      table_data <= '0;
    end else begin
      table_data <= answer_data;
    end
  end

  always_ff @(posedge cycles_clk) begin
    if (!hresetn) begin
      cycles <= 32'd0;
    end else begin
      cycles <= answer_cycles;
    end
  end

  // status; an answer wins over a DONE clear in the same cycle
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done <= 1'b0;
      overflow <= 1'b0;
      aborted <= 1'b0;
      rejected <= 1'b0;
    end else if (answer) begin
      done <= 1'b1;
      overflow <= answer_outcome == OUTCOME_OVERFLOW;
      aborted <= answer_outcome == OUTCOME_ABORTED;
      rejected <= answer_outcome == OUTCOME_REJECTED;
    end else if (cmd_accept) begin
      overflow <= 1'b0;
      aborted <= 1'b0;
      rejected <= 1'b0;
    end else if (write_phase & (phase_index == REG_STATUS) & ahb_hwdata[1]) begin
      done <= 1'b0;
    end
  end

  assign irq = done & irq_en;

  // read data, driven only in the data phase of a read
  always_comb begin
    read_word = 32'd0;
    case (phase_index)
      REG_CTRL: read_word[0] = irq_en;
      REG_STATUS: read_word[5:0] = {rejected, ready, aborted, overflow, done, busy};
      REG_CMD: read_word = {18'd0, cmd_rule, 6'd0, cmd_op};
      REG_TABLE_ADDR: read_word = {16'd0, table_word, 4'd0, table_macro};
      REG_CYCLES: read_word = cycles;
      default: read_word = 32'd0;
    endcase
    for (int k = 0; k < 6; k++) begin
      if (phase_index == REG_RANGE0 + 4'(k)) begin
        read_word = {16'd0, range_high[k], range_low[k]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (phase_index == REG_TABLE_DATA0 + 4'(i)) begin
        read_word = table_data[i];
      end
    end
  end

  assign ahb_hrdata = read_phase ? read_word : 32'd0;

  // response rules
  error_two_cycles: assert property (@(posedge hclk) disable iff (!hresetn) error_first |=> error_second && ahb_hresp && ahb_hreadyout);

  no_data_outside_read: assert property (@(posedge hclk) disable iff (!hresetn) !read_phase |-> ahb_hrdata == 32'd0);

  accept_only_when_free: assert property (@(posedge hclk) disable iff (!hresetn) cmd_accept |-> $past(ready) && !$past(busy));

endmodule
