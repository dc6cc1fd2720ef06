module update_queue
  import rfc_pkg::*;
#(
  parameter int unsigned DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [LOOKUP_MACROS-1:0] push_macros,
  input  logic push_write,
  input  logic [7:0] push_addr,
  input  logic [127:0] push_data,
  output logic [2:0] used,

  output logic [LOOKUP_MACROS-1:0] upd_req,
  output logic [LOOKUP_MACROS-1:0] upd_we,
  output logic [LOOKUP_MACROS-1:0][7:0] upd_addr,
  output logic [LOOKUP_MACROS-1:0][127:0] upd_wdata,
  input  logic [LOOKUP_MACROS-1:0] upd_gnt,
  input  logic [LOOKUP_MACROS-1:0][127:0] rd_data,

  output logic read_valid,
  output logic [127:0] read_data
);

  // entry 0 is the head and drives the requests straight from its flip-flops
  logic [DEPTH-1:0][LOOKUP_MACROS-1:0] entry_macros;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0][7:0] entry_addr;
  logic [DEPTH-1:0][127:0] entry_data;

  logic [LOOKUP_MACROS-1:0] head_left;
  logic pop;
  logic [2:0] used_after_pop;
  logic [2:0] used_after_push;

  assign head_left = entry_macros[0] & ~upd_gnt;
  assign pop = used != '0 && head_left == '0;
  assign used_after_pop = used - 3'(pop);
  assign used_after_push = used + 3'(!pop);

  // used count, with push selecting last between two counts made ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (push) begin
      used <= used_after_push;
    end else begin
      used <= used_after_pop;
    end
  end

  // slot selects from registers alone, so push only enables the slot gates and never steers the data.
  // a slot that pops without a push becomes free and takes the push fields, which carry no macro then
  logic [DEPTH-1:0] push_slot;
  logic [DEPTH-1:0] shift_slot;
  logic [DEPTH-1:0] slot_load;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign push_slot[i] = pop ? used == 3'(i + 1) : used == 3'(i);
    assign shift_slot[i] = pop && used != 3'(i + 1);
    assign slot_load[i] = pop || (push && push_slot[i]) || !rst_n;
  end

  // head requests, cleared macro by macro as the grants come; where the head is the push slot it is
  // empty or popping, so head_left is zero there
  logic [LOOKUP_MACROS-1:0] head_macros;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_macros <= '0;
    end else if (shift_slot[0]) begin
      head_macros <= entry_macros[1];
    end else if (push_slot[0]) begin
      head_macros <= push_macros;
    end else begin
      head_macros <= head_left;
    end
  end

  assign entry_macros[0] = head_macros;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic write;
    logic [7:0] addr;
    logic [127:0] data;

    clock_gate u_cg_entry (
      .clk(clk),
      .enable(slot_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (i == DEPTH - 1) begin : g_tail
      always_ff @(posedge entry_clk) begin
        write <= push_write;
        addr <= push_addr;
        data <= push_data;
      end
    end else begin : g_body
      always_ff @(posedge entry_clk) begin
        write <= shift_slot[i] ? entry_write[i+1] : push_write;
        addr <= shift_slot[i] ? entry_addr[i+1] : push_addr;
        data <= shift_slot[i] ? entry_data[i+1] : push_data;
      end
    end

    assign entry_write[i] = write;
    assign entry_addr[i] = addr;
    assign entry_data[i] = data;

    if (i == DEPTH - 1) begin : g_tail_macros
      logic [LOOKUP_MACROS-1:0] macros;

      always_ff @(posedge entry_clk) begin
        if (!rst_n || shift_slot[i]) begin
          macros <= '0;
        end else begin
          macros <= push_macros;
        end
      end

      assign entry_macros[i] = macros;
    end else if (i > 0) begin : g_body_macros
      logic [LOOKUP_MACROS-1:0] macros;

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          macros <= '0;
        end else if (shift_slot[i]) begin
          macros <= entry_macros[i+1];
        end else begin
          macros <= push_macros;
        end
      end

      assign entry_macros[i] = macros;
    end
  end

  assign upd_req = entry_macros[0];

  for (genvar m = 0; m < LOOKUP_MACROS; m++) begin : g_port
    assign upd_we[m] = entry_write[0];
    assign upd_addr[m] = entry_addr[0];
    assign upd_wdata[m] = entry_data[0];
  end

  // read return, the cycle after the grant
  logic read_pending;
  logic [LOOKUP_MACROS-1:0] read_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= upd_gnt != '0 && !entry_write[0];
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= upd_gnt;
  end

  // only the bits that each macro has are selected
  always_comb begin
    read_data = '0;
    for (int m = MACRO_P0; m < MACRO_P0 + P0_TABLES; m++) begin
      read_data[27:0] = read_data[27:0] | (rd_data[m][27:0] & {28{read_macro[m]}});
    end
    for (int m = MACRO_P1; m < MACRO_P1 + P1_TABLES; m++) begin
      read_data[31:0] = read_data[31:0] | (rd_data[m][31:0] & {32{read_macro[m]}});
    end
    read_data = read_data | (rd_data[MACRO_P2] & {128{read_macro[MACRO_P2]}});
    read_data = read_data | (rd_data[MACRO_P3] & {128{read_macro[MACRO_P3]}});
  end

  assign read_valid = read_pending;

  // requests
  for (genvar m = 0; m < LOOKUP_MACROS; m++) begin : g_held
    request_held: assert property (@(posedge clk) disable iff (!rst_n)
      upd_req[m] && !upd_gnt[m] |=> upd_req[m] && $stable(upd_we[m]) && $stable(upd_addr[m]) && $stable(upd_wdata[m]));
  end

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> used_after_pop < 3'(DEPTH));

  no_empty_push: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> push_macros != '0);

  no_macros_without_push: assert property (@(posedge clk) disable iff (!rst_n)
    !push |-> push_macros == '0);

  free_slots_empty: assert property (@(posedge clk) disable iff (!rst_n)
    ((entry_macros >> (LOOKUP_MACROS * 32'(used))) == '0) && used <= 3'(DEPTH));

  reads_alone: assert property (@(posedge clk) disable iff (!rst_n)
    upd_req != '0 && !entry_write[0] |-> $onehot(upd_req));

endmodule
