module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // no reset, so the first stage sees nothing but the foreign signal
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
