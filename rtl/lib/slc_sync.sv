// Two-flop synchronizer. A reset synchronizer takes the raw reset on d, so the reset asserts
// and releases on the second edge.
module slc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
