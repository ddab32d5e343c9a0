// Clock gate enable that stays high for HOLD cycles after its last activity, and in reset
module slc_wake #(
  parameter int unsigned HOLD = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic activity,
  output logic wake
);

  localparam int unsigned COUNT_WIDTH = $clog2(HOLD + 1);

  logic [COUNT_WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n || activity) begin
      count <= COUNT_WIDTH'(HOLD);
      wake <= 1'b1;
    end else begin
      if (count != '0)
        count <= count - 1'b1;
      wake <= count != '0;
    end
  end

endmodule
