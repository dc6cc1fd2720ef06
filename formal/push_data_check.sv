// walk terms, formed in the walk's scope because the frontend can't reach its state names from the sequencer
module push_data_walk (
  input logic idle,
  input logic consistent
);
endmodule

module push_data_check (
  input logic clk,
  input logic rst_n,
  input logic walking,
  input logic [127:0] walk_push_data,
  input logic walk_idle,
  input logic walk_consistent
);

  logic started = 1'b0;
  logic checked;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // start in reset, or from all zeros with the reset free in every cycle
`ifdef FROM_ZEROS
  assign checked = 1'b1;
`else
  assign checked = started;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end
`endif

  // outside S_WALK the sequencer gives the queue zero push data in place of the walk's, so the walk's must be zero
  // there already; the two walk assertions make the claim inductive at depth 4
  always_comb begin
    if (checked) begin
      push_data_zero: assert (walking || walk_push_data == '0);
      walk_idle_outside: assert (walking || walk_idle);
      walk_tags_in_candidate_states: assert (walk_consistent);
    end
  end

endmodule

bind update_walk push_data_walk u_push_data_walk (
  .idle(state == W_IDLE && tag_valid == '0),
  .consistent(state <= W_STOP && (tag_valid == '0 || state inside {W_LOAD, W_OPERANDS, W_SETTLE, W_CANDIDATES, W_FLUSH, W_STOP}))
);

bind update_seq push_data_check u_push_data_check (
  .clk(clk),
  .rst_n(rst_n),
  .walking(state == S_WALK),
  .walk_push_data(walk_push_data),
  .walk_idle(u_walk.u_push_data_walk.idle),
  .walk_consistent(u_walk.u_push_data_walk.consistent)
);
