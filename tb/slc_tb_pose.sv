// Pose source: offers queued poses in order on the valid/ready port
module slc_tb_pose (
  input  logic         clk,
  output logic         pose_valid,
  input  logic         pose_ready,
  output logic [127:0] pose_data,
  output int           accepted
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE = 64;

  logic [127:0] queue [QUEUE];
  int           head;
  int           tail;

  initial begin
    pose_valid = 1'b0;
    pose_data = '0;
    head = 0;
    tail = 0;
    accepted = 0;
  end

  task automatic push(input logic [127:0] pose);
    queue[tail % QUEUE] = pose;
    tail++;
  endtask

  // Drops what was not yet accepted; called between clock edges
  task automatic flush();
    head = tail;
    pose_valid <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (pose_valid && pose_ready && head != tail) begin
      accepted++;
      head++;
    end
    if (head != tail) begin
      pose_valid <= 1'b1;
      pose_data <= queue[head % QUEUE];
    end else begin
      pose_valid <= 1'b0;
    end
  end

endmodule
