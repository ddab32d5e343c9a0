// Pose input: the newest accepted pose, latched at each slice start
module slc_pose (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic [127:0] pose_data,

  input  logic         latch,

  output logic [15:0]  pose_w,
  output logic [15:0]  pose_x,
  output logic [15:0]  pose_y,
  output logic [15:0]  pose_z,
  output logic [63:0]  pose_time
);

  // Identity quaternion, time stamp zero
  localparam logic [127:0] IDENTITY = {64'd0, 16'd0, 16'd0, 16'd0, 16'd16384};

  logic [127:0] held;
  logic [127:0] latched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_ready <= 1'b0;
      held <= IDENTITY;
      latched <= IDENTITY;
    end else begin
      pose_ready <= 1'b1;
      if (pose_valid && pose_ready)
        held <= pose_data;
      if (latch)
        latched <= held;
    end
  end

  assign pose_w = latched[15:0];
  assign pose_x = latched[31:16];
  assign pose_y = latched[47:32];
  assign pose_z = latched[63:48];
  assign pose_time = latched[127:64];

endmodule
