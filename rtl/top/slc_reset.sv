// Reset synchronizers and the core reset stretch
//
// Each reset passes a two-flop synchronizer in its own domain, bypassed in test mode, so that
// it asserts and releases on that domain's clock edge. The core reset is then held for 16 more
// cycles so that it passes the pipeline registers along the spine, and it leaves through one
// more register, so that the root clock gates' enable registers can take it a cycle ahead. The
// register port reset is also brought into the core domain, where it stops the core from taking
// requests, and together with the core reset it marks a cold start.
module slc_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic reg_rst_n,

  output logic core_rst_n,
  output logic core_rst_next_n,
  output logic cold_rst_n,
  output logic port_rst_n,
  output logic port_active
);

  logic       core_sync_n;
  logic       core_release_n;
  logic       port_sync_n;
  logic       port_core_sync_n;
  logic       port_core_n;
  logic [3:0] stretch_count;
  logic       stretch_done;

  // Synchronizers. The resets are their data and not their clears: a clear would assert at an
  // untimed moment and reach the synchronous resets, the clock gate enables and the address
  // request that a core reset keeps, some flops at one edge and some at the next.
  slc_sync u_core_sync (
    .clk     (clk),
    .d       (rst_n),
    .q       (core_sync_n)
  );

  slc_sync u_port_sync (
    .clk     (reg_clk),
    .d       (reg_rst_n),
    .q       (port_sync_n)
  );

  slc_sync u_port_core_sync (
    .clk     (clk),
    .d       (reg_rst_n),
    .q       (port_core_sync_n)
  );

  // Test mode bypass
  assign core_release_n = test_mode ? rst_n : core_sync_n;
  assign port_rst_n = test_mode ? reg_rst_n : port_sync_n;
  assign port_core_n = test_mode ? reg_rst_n : port_core_sync_n;

  // Core reset stretch: the reset asserts a cycle after the synchronizer and releases 16
  // cycles after it. Its value for the next cycle goes to the root clock gates' enable
  // registers, which then open in the cycle in which the reset reaches their units.
  always_ff @(posedge clk) begin
    if (!core_release_n) begin
      stretch_count <= 4'd0;
      stretch_done <= 1'b0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 4'd1;
      stretch_done <= stretch_count == 4'd14;
    end
  end

  assign core_rst_next_n = core_release_n && stretch_done;

  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_next_n;
  end

  assign port_active = port_core_n;
  // Both pins low together at power-up, judged on the synchronized pin: the stretched reset
  // would count a register-port reset in the 17 cycles after a core release as one
  assign cold_rst_n = core_release_n || port_core_n;

endmodule
