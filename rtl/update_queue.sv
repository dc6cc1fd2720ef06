module update_queue
  import rfc_pkg::*;
#(
  parameter int unsigned DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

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

  localparam int unsigned SLOT_BITS = DEPTH > 4 ? 3 : DEPTH > 2 ? 2 : 1;

  logic [LOOKUP_MACROS-1:0] head_left;
  logic pop;
  logic [2:0] used_after_pop;
  logic [SLOT_BITS-1:0] push_slot;

  assign head_left = entry_macros[0] & ~upd_gnt;
  assign pop = used != '0 && head_left == '0;
  assign used_after_pop = used - 3'(pop);
  assign push_slot = SLOT_BITS'(used_after_pop);

  logic [DEPTH-1:0][LOOKUP_MACROS-1:0] next_macros;
  logic [DEPTH-1:0] next_write;
  logic [DEPTH-1:0][7:0] next_addr;
  logic [DEPTH-1:0][127:0] next_data;

  always_comb begin
    next_macros = entry_macros;
    next_write = entry_write;
    next_addr = entry_addr;
    next_data = entry_data;
    next_macros[0] = head_left;
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        next_macros[i] = entry_macros[i+1];
        next_write[i] = entry_write[i+1];
        next_addr[i] = entry_addr[i+1];
        next_data[i] = entry_data[i+1];
      end
      next_macros[DEPTH-1] = '0;
    end
    if (push) begin
      next_macros[push_slot] = push_macros;
      next_write[push_slot] = push_write;
      next_addr[push_slot] = push_addr;
      next_data[push_slot] = push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_macros <= '0;
      used <= '0;
    end else begin
      entry_macros <= next_macros;
      used <= used_after_pop + 3'(push);
    end
  end

  always_ff @(posedge clk) begin
    entry_write <= next_write;
    entry_addr <= next_addr;
    entry_data <= next_data;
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

  reads_alone: assert property (@(posedge clk) disable iff (!rst_n)
    upd_req != '0 && !entry_write[0] |-> $onehot(upd_req));

endmodule
