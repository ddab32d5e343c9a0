// Pose input: the newest accepted pose, latched at each slice start
module slc_pose (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  logic         held_clk;
  logic         latched_clk;
  logic [127:0] held;
  logic [127:0] latched;

  logic         local_rst_n;

  // Core reset registered again next to the unit; pose_ready falls at the first edge of a reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !local_rst_n)
      pose_ready <= 1'b0;
    else
      pose_ready <= 1'b1;
  end

  // Newest accepted pose
  slc_icg u_held_gate (
    .clk         (clk),
    .enable      (!local_rst_n || (pose_valid && pose_ready)),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!local_rst_n)
      held <= IDENTITY;
    else
      held <= pose_data;
  end

  // Pose of the running slice
  slc_icg u_latched_gate (
    .clk         (clk),
    .enable      (!local_rst_n || latch),
    .test_enable (scan_en),
    .gated_clk   (latched_clk)
  );

  always_ff @(posedge latched_clk) begin
    if (!local_rst_n)
      latched <= IDENTITY;
    else
      latched <= held;
  end

  assign pose_w = latched[15:0];
  assign pose_x = latched[31:16];
  assign pose_y = latched[47:32];
  assign pose_z = latched[63:48];
  assign pose_time = latched[127:64];

endmodule
