// Slice compositor top level
//
// The spine holds the register port, the scheduler, the pose input, the transform and grid
// units, the prefetcher and the pixel unit, with eight strip partitions around it. Grid points
// and fill beats leave their units from registers and pass one more register on the spine
// before they reach the partitions, and the pixel lanes pass one on their way back. The
// transform and grid units, the prefetcher and the pixel unit each run on a root clock gate, and
// every partition gets a registered wake that covers its traffic, its busy time and the core
// reset, a cycle ahead of the partition's own enable register.
module slc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Bits 35:32 feed the top's own chains, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  // Only the epoch in bit 0 is read, and the beat count makes rlast redundant
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // Pose
  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic [127:0] pose_data,

  // Pixel stream
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [255:0] pix_data,
  output logic         pix_eol,
  output logic         pix_eos,

  input  logic         line_toggle,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // Resets
  logic         core_rst_n;
  logic         core_rst_next_n;
  logic         cold_rst_n;
  logic         port_rst_n;
  logic         port_active;
  logic         spine_rst_n;
  logic         part_rst_n;

  // Gated clocks
  logic         math_clk;
  logic         prefetch_clk;
  logic         pixel_clk;
  logic         math_wake;
  logic         prefetch_wake;
  logic         pixel_wake;

  // Registers and shadows
  logic         enable;
  logic [23:0]  frame_gap;
  logic [8:0]   slices_per_frame;
  logic [11:0]  lead;
  logic         layer1_enable;
  logic         aniso_enable;
  logic [11:0]  display_cx;
  logic [11:0]  display_cy;
  logic [11:0]  focal;
  logic [31:0]  t0 [9];
  logic [31:0]  t1 [9];
  logic [34:0]  base [2];
  logic [14:0]  stride [2];
  logic [11:0]  width [2];
  logic [11:0]  height [2];

  // Scheduler
  logic         latch;
  logic         frame_latch;
  logic         frame_hold;
  logic         frame_start;
  logic         xform_start;
  logic         slice_go;
  logic [8:0]   slice_index;
  logic         slice_first;
  logic         running;
  logic         walking;
  logic         running_next;
  logic         walking_next;
  logic         math_next;
  logic         frame_start_next;
  logic         slice_go_next;
  logic         overrun;
  logic         slice_done;
  logic [11:0]  line;
  logic [31:0]  last_slice_cycles;

  // Pose
  logic [15:0]  pose_w;
  logic [15:0]  pose_x;
  logic [15:0]  pose_y;
  logic [15:0]  pose_z;
  logic [63:0]  pose_time;

  // Transform to grid
  logic         row_ready;
  logic         row_taken;
  logic signed [51:0] start_x;
  logic signed [51:0] start_y;
  logic signed [51:0] start_w;
  logic signed [37:0] step_x [2];
  logic signed [37:0] step_y [2];
  logic signed [37:0] step_w [2];
  logic         math_busy;

  // Grid bus from the grid unit
  logic         grid_valid_next;
  logic         grid_valid;
  logic         grid_layer;
  logic         grid_row;
  logic [6:0]   grid_index;
  logic [19:0]  grid_u;
  logic [19:0]  grid_v;
  logic         grid_ok;
  logic         grid_done;

  // Prefetcher
  logic         fill_valid;
  logic [2:0]   fill_strip;
  logic         fill_layer;
  logic [10:0]  fill_row;
  logic [4:0]   fill_beat;
  logic [7:0]   fill_x0;
  logic [255:0] fill_data;
  logic         axi_error;
  logic         prefetch_idle;
  logic         prefetch_busy;
  logic [7:0]   strip_pending;

  // Pixel unit
  logic         slice_end;
  logic         pixel_busy;
  logic         lane_ready [8];

  // Spine registers towards the partitions
  logic         spine_frame_start;
  logic         spine_slice_go;
  logic         spine_slice_half;
  logic         spine_layer1_enable;
  logic         spine_aniso_enable;
  logic [11:0]  spine_width [2];
  logic [11:0]  spine_height [2];
  logic         spine_grid_valid;
  logic         spine_grid_layer;
  logic         spine_grid_row;
  logic [6:0]   spine_grid_index;
  logic [19:0]  spine_grid_u;
  logic [19:0]  spine_grid_v;
  logic         spine_grid_ok;
  logic         spine_fill_valid;
  logic [2:0]   spine_fill_strip;
  logic         spine_fill_layer;
  logic [10:0]  spine_fill_row;
  logic [4:0]   spine_fill_beat;
  logic [7:0]   spine_fill_x0;
  logic [255:0] spine_fill_data;
  logic         spine_lane_ready [8];

  // Spine registers towards the pixel unit
  logic         spine_lane_valid [8];
  logic [31:0]  spine_lane_data [8];

  // Partition outputs
  logic [7:0]   part_rel_valid;
  logic [7:0]   part_rel_layer;
  logic [7:0]   part_busy;
  logic [7:0]   part_clamp_window;
  logic [7:0]   part_clamp_row;
  logic         part_lane_valid [8];
  logic [31:0]  part_lane_data [8];
  logic [7:0]   rel_valid;
  logic [7:0]   rel_layer;
  logic [7:0]   clamp_window;
  logic [7:0]   clamp_row;
  logic         part_traffic_next;
  logic [7:0]   wake;

  // Reset synchronizers and stretch
  slc_reset u_reset (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .core_rst_n  (core_rst_n),
    .core_rst_next_n (core_rst_next_n),
    .cold_rst_n  (cold_rst_n),
    .port_rst_n  (port_rst_n),
    .port_active (port_active)
  );

  // Reset pipeline: every unit registers the core reset again next to itself, and the spine
  // registers and the partitions take it from this stage near the middle of the spine. Only
  // the gating of pose_ready, pix_valid and axi_rready uses the unregistered reset.
  always_ff @(posedge clk) begin
    spine_rst_n <= core_rst_n;
    part_rst_n <= spine_rst_n;
  end

  // Root clock gates. A root gate samples its enable one tree latency ahead of its unit's
  // registers, so the enable comes straight from a wake register beside the gate. The register
  // takes the scheduler's state and the core reset for the next cycle, and holds for a few
  // cycles after the unit was last busy, so a gate opens in the cycle in which its unit's state
  // or reset begins. A unit's own busy only keeps its clock running, so it may arrive late.
  slc_wake #(.HOLD(4)) u_math_wake (
    .clk      (clk),
    .rst_n    (core_rst_next_n),
    .activity (math_next || math_busy),
    .wake     (math_wake)
  );

  slc_wake #(.HOLD(4)) u_prefetch_wake (
    .clk      (clk),
    .rst_n    (core_rst_next_n),
    .activity (running_next || prefetch_busy),
    .wake     (prefetch_wake)
  );

  slc_wake #(.HOLD(4)) u_pixel_wake (
    .clk      (clk),
    .rst_n    (core_rst_next_n),
    .activity (walking_next || pixel_busy),
    .wake     (pixel_wake)
  );

  slc_icg u_math_icg (
    .clk         (clk),
    .enable      (math_wake),
    .test_enable (scan_en),
    .gated_clk   (math_clk)
  );

  slc_icg u_prefetch_icg (
    .clk         (clk),
    .enable      (prefetch_wake),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  slc_icg u_pixel_icg (
    .clk         (clk),
    .enable      (pixel_wake),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  // Every root gate is open while the core reset is asserted, and every transfer into a gated
  // unit finds its gate open. The prefetcher takes the slice pulses, grid points and row
  // releases, which come only while a slice runs, and read beats, which come only while it owes
  // beats. The pixel unit's gate is open through the walk state, before the first pixel of a
  // slice. The checks start once the core has been in reset, since the registers power up
  // random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n && reset_seen)
      assert (math_wake && prefetch_wake && pixel_wake);
    if (core_rst_n && reset_seen && xform_start)
      assert (math_wake);
    if (core_rst_n && reset_seen && (latch || frame_start || grid_valid || rel_valid != 8'd0 || axi_rvalid))
      assert (prefetch_wake);
    if (core_rst_n && reset_seen && walking)
      assert (pixel_wake);
  end

  // Register port and file
  slc_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .port_active       (port_active),
    .reg_clk           (reg_clk),
    .port_rst_n        (port_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .frame_latch       (frame_latch),
    .busy              (running),
    .overrun           (overrun),
    .axi_error         (axi_error),
    .slice_done        (slice_done),
    .clamp_window      (clamp_window),
    .clamp_row         (clamp_row),
    .last_slice_cycles (last_slice_cycles),
    .pose_time         (pose_time),
    .line              (line),
    .enable            (enable),
    .frame_gap         (frame_gap),
    .slices_per_frame  (slices_per_frame),
    .lead              (lead),
    .layer1_enable     (layer1_enable),
    .aniso_enable      (aniso_enable),
    .display_cx        (display_cx),
    .display_cy        (display_cy),
    .focal             (focal),
    .t0                (t0),
    .t1                (t1),
    .base              (base),
    .stride            (stride),
    .width             (width),
    .height            (height)
  );

  // Scheduler
  slc_sched u_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .line_toggle       (line_toggle),
    .enable            (enable),
    .frame_gap         (frame_gap),
    .slices_per_frame  (slices_per_frame),
    .lead              (lead),
    .prefetch_idle     (prefetch_idle),
    .grid_done         (grid_done),
    .slice_end         (slice_end),
    .latch             (latch),
    .frame_latch       (frame_latch),
    .frame_hold        (frame_hold),
    .frame_start       (frame_start),
    .xform_start       (xform_start),
    .slice_go          (slice_go),
    .slice_index       (slice_index),
    .slice_first       (slice_first),
    .running           (running),
    .walking           (walking),
    .running_next      (running_next),
    .walking_next      (walking_next),
    .math_next         (math_next),
    .frame_start_next  (frame_start_next),
    .slice_go_next     (slice_go_next),
    .overrun           (overrun),
    .slice_done        (slice_done),
    .line              (line),
    .last_slice_cycles (last_slice_cycles)
  );

  // Pose
  slc_pose u_pose (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pose_valid (pose_valid),
    .pose_ready (pose_ready),
    .pose_data  (pose_data),
    .latch      (latch),
    .pose_w     (pose_w),
    .pose_x     (pose_x),
    .pose_y     (pose_y),
    .pose_z     (pose_z),
    .pose_time  (pose_time)
  );

  // Transform and grid
  slc_xform u_xform (
    .clk         (math_clk),
    .rst_n       (core_rst_n),
    .xform_start (xform_start),
    .pose_w      (pose_w),
    .pose_x      (pose_x),
    .pose_y      (pose_y),
    .pose_z      (pose_z),
    .t0          (t0),
    .t1          (t1),
    .display_cx  (display_cx),
    .display_cy  (display_cy),
    .focal       (focal),
    .slice_index (slice_index),
    .row_taken   (row_taken),
    .grid_done   (grid_done),
    .row_ready   (row_ready),
    .start_x     (start_x),
    .start_y     (start_y),
    .start_w     (start_w),
    .step_x      (step_x),
    .step_y      (step_y),
    .step_w      (step_w),
    .math_busy   (math_busy)
  );

  slc_grid u_grid (
    .clk        (math_clk),
    .rst_n      (core_rst_n),
    .row_ready  (row_ready),
    .start_x    (start_x),
    .start_y    (start_y),
    .start_w    (start_w),
    .step_x     (step_x),
    .step_y     (step_y),
    .step_w     (step_w),
    .row_taken  (row_taken),
    .grid_valid (grid_valid),
    .grid_layer (grid_layer),
    .grid_row   (grid_row),
    .grid_index (grid_index),
    .grid_u     (grid_u),
    .grid_v     (grid_v),
    .grid_ok    (grid_ok),
    .grid_done  (grid_done),
    .grid_valid_next (grid_valid_next)
  );

  // Prefetcher
  slc_prefetch u_prefetch (
    .clk           (prefetch_clk),
    .rst_n         (core_rst_n),
    .cold_rst_n    (cold_rst_n),
    .scan_en       (scan_en),
    .frame_base          (base),
    .frame_stride        (stride),
    .frame_width         (width),
    .frame_height        (height),
    .slice_layer1_enable (layer1_enable),
    .slice_frame_hold    (frame_hold),
    .slice_frame_start   (frame_start),
    .slice_latch         (latch),
    .slice_is_first      (slice_first),
    .grid_valid    (grid_valid),
    .grid_layer    (grid_layer),
    .grid_row      (grid_row),
    .grid_index    (grid_index),
    .grid_u_texel  (grid_u[19:8]),
    .grid_v_row    (grid_v[19:8]),
    .grid_ok       (grid_ok),
    .grid_done     (grid_done),
    .rel_valid     (rel_valid),
    .rel_layer     (rel_layer),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid_epoch (axi_rid[0]),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .fill_valid    (fill_valid),
    .fill_strip    (fill_strip),
    .fill_layer    (fill_layer),
    .fill_row      (fill_row),
    .fill_beat     (fill_beat),
    .fill_x0       (fill_x0),
    .fill_data     (fill_data),
    .axi_error     (axi_error),
    .idle          (prefetch_idle),
    .busy          (prefetch_busy),
    .strip_pending (strip_pending)
  );

  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // Pixel unit
  slc_pixout u_pixout (
    .clk        (pixel_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (spine_lane_valid),
    .lane_data  (spine_lane_data),
    .lane_ready (lane_ready),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_eol    (pix_eol),
    .pix_eos    (pix_eos),
    .slice_end  (slice_end),
    .busy       (pixel_busy)
  );

  // Spine: pixel lanes, both ways. The pixel unit's buffer covers the two extra registers.
  always_ff @(posedge pixel_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!spine_rst_n) begin
        spine_lane_valid[p] <= 1'b0;
        spine_lane_ready[p] <= 1'b0;
      end else begin
        spine_lane_valid[p] <= part_lane_valid[p];
        spine_lane_ready[p] <= lane_ready[p];
      end
    end
  end

  always_ff @(posedge pixel_clk) begin
    for (int p = 0; p < 8; p++)
      spine_lane_data[p] <= part_lane_data[p];
  end

  // The lane spine registers and the pixel unit capture pixels on the gated clock, so its gate
  // must already be enabled. The walk state opens it at slice_go and closes it only after the
  // last beat of the slice, and pixels come only while a slice is walked.
  for (genvar p = 0; p < 8; p++) begin : g_lane_check
    always_ff @(posedge clk) begin
      if (core_rst_n && reset_seen && (part_lane_valid[p] || spine_lane_valid[p]))
        assert (pixel_wake);
    end
  end

  // Spine: slice pulses
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      spine_frame_start <= 1'b0;
      spine_slice_go <= 1'b0;
    end else begin
      spine_frame_start <= frame_start;
      spine_slice_go <= slice_go;
    end
  end

  // Spine: partition settings, which change only at a frame latch, long before they are used
  always_ff @(posedge clk) begin
    spine_slice_half <= slice_index[0];
    spine_layer1_enable <= layer1_enable;
    spine_aniso_enable <= aniso_enable;
    for (int l = 0; l < 2; l++) begin
      spine_width[l] <= width[l];
      spine_height[l] <= height[l];
    end
  end

  // Spine: grid bus
  always_ff @(posedge math_clk) begin
    if (!spine_rst_n)
      spine_grid_valid <= 1'b0;
    else
      spine_grid_valid <= grid_valid;
  end

  always_ff @(posedge math_clk) begin
    spine_grid_layer <= grid_layer;
    spine_grid_row <= grid_row;
    spine_grid_index <= grid_index;
    spine_grid_u <= grid_u;
    spine_grid_v <= grid_v;
    spine_grid_ok <= grid_ok;
  end

  // Spine: fill bus
  always_ff @(posedge prefetch_clk) begin
    if (!spine_rst_n)
      spine_fill_valid <= 1'b0;
    else
      spine_fill_valid <= fill_valid;
  end

  always_ff @(posedge prefetch_clk) begin
    spine_fill_strip <= fill_strip;
    spine_fill_layer <= fill_layer;
    spine_fill_row <= fill_row;
    spine_fill_beat <= fill_beat;
    spine_fill_x0 <= fill_x0;
    spine_fill_data <= fill_data;
  end

  // Releases and clamp pulses from the partitions
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      rel_valid <= 8'd0;
      rel_layer <= 8'd0;
      clamp_window <= 8'd0;
      clamp_row <= 8'd0;
    end else begin
      rel_valid <= part_rel_valid;
      rel_layer <= part_rel_layer;
      clamp_window <= part_clamp_window;
      clamp_row <= part_clamp_row;
    end
  end

  // Partition wake, two cycles ahead of the traffic at the partition's pins: the grid unit's and
  // the scheduler's next values come one cycle ahead of their output registers, and the spine
  // register adds the other. Fill beats for a strip come only while the outstanding queue holds
  // one of its rows, which it does from the row's request until its last beat.
  assign part_traffic_next = grid_valid_next || frame_start_next || slice_go_next;

  for (genvar p = 0; p < 8; p++) begin : g_part
    slc_wake #(.HOLD(8)) u_wake (
      .clk      (clk),
      .rst_n    (spine_rst_n),
      .activity (part_traffic_next || strip_pending[p] || part_busy[p]),
      .wake     (wake[p])
    );
  end

  // Partitions
  slc_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .wake          (wake[0]),
    .strip_id      (3'd0),
    .cfg_layer1_en (spine_layer1_enable),
    .cfg_aniso_en  (spine_aniso_enable),
    .cfg_width0    (spine_width[0]),
    .cfg_height0   (spine_height[0]),
    .cfg_width1    (spine_width[1]),
    .cfg_height1   (spine_height[1]),
    .frame_start   (spine_frame_start),
    .slice_go      (spine_slice_go),
    .slice_half    (spine_slice_half),
    .grid_valid    (spine_grid_valid),
    .grid_layer    (spine_grid_layer),
    .grid_row      (spine_grid_row),
    .grid_index    (spine_grid_index),
    .grid_u        (spine_grid_u),
    .grid_v        (spine_grid_v),
    .grid_ok       (spine_grid_ok),
    .fill_valid    (spine_fill_valid),
    .fill_strip    (spine_fill_strip),
    .fill_layer    (spine_fill_layer),
    .fill_row      (spine_fill_row),
    .fill_beat     (spine_fill_beat),
    .fill_x0       (spine_fill_x0),
    .fill_data     (spine_fill_data),
    .rel_valid     (part_rel_valid[0]),
    .rel_layer     (part_rel_layer[0]),
    .lane_valid    (part_lane_valid[0]),
    .lane_data     (part_lane_data[0]),
    .lane_ready    (spine_lane_ready[0]),
    .busy          (part_busy[0]),
    .clamp_window  (part_clamp_window[0]),
    .clamp_row     (part_clamp_row[0])
  );

  slc_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .wake          (wake[1]),
    .strip_id      (3'd1),
    .cfg_layer1_en (spine_layer1_enable),
    .cfg_aniso_en  (spine_aniso_enable),
    .cfg_width0    (spine_width[0]),
    .cfg_height0   (spine_height[0]),
    .cfg_width1    (spine_width[1]),
    .cfg_height1   (spine_height[1]),
    .frame_start   (spine_frame_start),
    .slice_go      (spine_slice_go),
    .slice_half    (spine_slice_half),
    .grid_valid    (spine_grid_valid),
    .grid_layer    (spine_grid_layer),
    .grid_row      (spine_grid_row),
    .grid_index    (spine_grid_index),
    .grid_u        (spine_grid_u),
    .grid_v        (spine_grid_v),
    .grid_ok       (spine_grid_ok),
    .fill_valid    (spine_fill_valid),
    .fill_strip    (spine_fill_strip),
    .fill_layer    (spine_fill_layer),
    .fill_row      (spine_fill_row),
    .fill_beat     (spine_fill_beat),
    .fill_x0       (spine_fill_x0),
    .fill_data     (spine_fill_data),
    .rel_valid     (part_rel_valid[1]),
    .rel_layer     (part_rel_layer[1]),
    .lane_valid    (part_lane_valid[1]),
    .lane_data     (part_lane_data[1]),
    .lane_ready    (spine_lane_ready[1]),
    .busy          (part_busy[1]),
    .clamp_window  (part_clamp_window[1]),
    .clamp_row     (part_clamp_row[1])
  );

  slc_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .wake          (wake[2]),
    .strip_id      (3'd2),
    .cfg_layer1_en (spine_layer1_enable),
    .cfg_aniso_en  (spine_aniso_enable),
    .cfg_width0    (spine_width[0]),
    .cfg_height0   (spine_height[0]),
    .cfg_width1    (spine_width[1]),
    .cfg_height1   (spine_height[1]),
    .frame_start   (spine_frame_start),
    .slice_go      (spine_slice_go),
    .slice_half    (spine_slice_half),
    .grid_valid    (spine_grid_valid),
    .grid_layer    (spine_grid_layer),
    .grid_row      (spine_grid_row),
    .grid_index    (spine_grid_index),
    .grid_u        (spine_grid_u),
    .grid_v        (spine_grid_v),
    .grid_ok       (spine_grid_ok),
    .fill_valid    (spine_fill_valid),
    .fill_strip    (spine_fill_strip),
    .fill_layer    (spine_fill_layer),
    .fill_row      (spine_fill_row),
    .fill_beat     (spine_fill_beat),
    .fill_x0       (spine_fill_x0),
    .fill_data     (spine_fill_data),
    .rel_valid     (part_rel_valid[2]),
    .rel_layer     (part_rel_layer[2]),
    .lane_valid    (part_lane_valid[2]),
    .lane_data     (part_lane_data[2]),
    .lane_ready    (spine_lane_ready[2]),
    .busy          (part_busy[2]),
    .clamp_window  (part_clamp_window[2]),
    .clamp_row     (part_clamp_row[2])
  );

  slc_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .wake          (wake[3]),
    .strip_id      (3'd3),
    .cfg_layer1_en (spine_layer1_enable),
    .cfg_aniso_en  (spine_aniso_enable),
    .cfg_width0    (spine_width[0]),
    .cfg_height0   (spine_height[0]),
    .cfg_width1    (spine_width[1]),
    .cfg_height1   (spine_height[1]),
    .frame_start   (spine_frame_start),
    .slice_go      (spine_slice_go),
    .slice_half    (spine_slice_half),
    .grid_valid    (spine_grid_valid),
    .grid_layer    (spine_grid_layer),
    .grid_row      (spine_grid_row),
    .grid_index    (spine_grid_index),
    .grid_u        (spine_grid_u),
    .grid_v        (spine_grid_v),
    .grid_ok       (spine_grid_ok),
    .fill_valid    (spine_fill_valid),
    .fill_strip    (spine_fill_strip),
    .fill_layer    (spine_fill_layer),
    .fill_row      (spine_fill_row),
    .fill_beat     (spine_fill_beat),
    .fill_x0       (spine_fill_x0),
    .fill_data     (spine_fill_data),
    .rel_valid     (part_rel_valid[3]),
    .rel_layer     (part_rel_layer[3]),
    .lane_valid    (part_lane_valid[3]),
    .lane_data     (part_lane_data[3]),
    .lane_ready    (spine_lane_ready[3]),
    .busy          (part_busy[3]),
    .clamp_window  (part_clamp_window[3]),
    .clamp_row     (part_clamp_row[3])
  );

  slc_part u_part4 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .wake          (wake[4]),
    .strip_id      (3'd4),
    .cfg_layer1_en (spine_layer1_enable),
    .cfg_aniso_en  (spine_aniso_enable),
    .cfg_width0    (spine_width[0]),
    .cfg_height0   (spine_height[0]),
    .cfg_width1    (spine_width[1]),
    .cfg_height1   (spine_height[1]),
    .frame_start   (spine_frame_start),
    .slice_go      (spine_slice_go),
    .slice_half    (spine_slice_half),
    .grid_valid    (spine_grid_valid),
    .grid_layer    (spine_grid_layer),
    .grid_row      (spine_grid_row),
    .grid_index    (spine_grid_index),
    .grid_u        (spine_grid_u),
    .grid_v        (spine_grid_v),
    .grid_ok       (spine_grid_ok),
    .fill_valid    (spine_fill_valid),
    .fill_strip    (spine_fill_strip),
    .fill_layer    (spine_fill_layer),
    .fill_row      (spine_fill_row),
    .fill_beat     (spine_fill_beat),
    .fill_x0       (spine_fill_x0),
    .fill_data     (spine_fill_data),
    .rel_valid     (part_rel_valid[4]),
    .rel_layer     (part_rel_layer[4]),
    .lane_valid    (part_lane_valid[4]),
    .lane_data     (part_lane_data[4]),
    .lane_ready    (spine_lane_ready[4]),
    .busy          (part_busy[4]),
    .clamp_window  (part_clamp_window[4]),
    .clamp_row     (part_clamp_row[4])
  );

  slc_part u_part5 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .wake          (wake[5]),
    .strip_id      (3'd5),
    .cfg_layer1_en (spine_layer1_enable),
    .cfg_aniso_en  (spine_aniso_enable),
    .cfg_width0    (spine_width[0]),
    .cfg_height0   (spine_height[0]),
    .cfg_width1    (spine_width[1]),
    .cfg_height1   (spine_height[1]),
    .frame_start   (spine_frame_start),
    .slice_go      (spine_slice_go),
    .slice_half    (spine_slice_half),
    .grid_valid    (spine_grid_valid),
    .grid_layer    (spine_grid_layer),
    .grid_row      (spine_grid_row),
    .grid_index    (spine_grid_index),
    .grid_u        (spine_grid_u),
    .grid_v        (spine_grid_v),
    .grid_ok       (spine_grid_ok),
    .fill_valid    (spine_fill_valid),
    .fill_strip    (spine_fill_strip),
    .fill_layer    (spine_fill_layer),
    .fill_row      (spine_fill_row),
    .fill_beat     (spine_fill_beat),
    .fill_x0       (spine_fill_x0),
    .fill_data     (spine_fill_data),
    .rel_valid     (part_rel_valid[5]),
    .rel_layer     (part_rel_layer[5]),
    .lane_valid    (part_lane_valid[5]),
    .lane_data     (part_lane_data[5]),
    .lane_ready    (spine_lane_ready[5]),
    .busy          (part_busy[5]),
    .clamp_window  (part_clamp_window[5]),
    .clamp_row     (part_clamp_row[5])
  );

  slc_part u_part6 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .wake          (wake[6]),
    .strip_id      (3'd6),
    .cfg_layer1_en (spine_layer1_enable),
    .cfg_aniso_en  (spine_aniso_enable),
    .cfg_width0    (spine_width[0]),
    .cfg_height0   (spine_height[0]),
    .cfg_width1    (spine_width[1]),
    .cfg_height1   (spine_height[1]),
    .frame_start   (spine_frame_start),
    .slice_go      (spine_slice_go),
    .slice_half    (spine_slice_half),
    .grid_valid    (spine_grid_valid),
    .grid_layer    (spine_grid_layer),
    .grid_row      (spine_grid_row),
    .grid_index    (spine_grid_index),
    .grid_u        (spine_grid_u),
    .grid_v        (spine_grid_v),
    .grid_ok       (spine_grid_ok),
    .fill_valid    (spine_fill_valid),
    .fill_strip    (spine_fill_strip),
    .fill_layer    (spine_fill_layer),
    .fill_row      (spine_fill_row),
    .fill_beat     (spine_fill_beat),
    .fill_x0       (spine_fill_x0),
    .fill_data     (spine_fill_data),
    .rel_valid     (part_rel_valid[6]),
    .rel_layer     (part_rel_layer[6]),
    .lane_valid    (part_lane_valid[6]),
    .lane_data     (part_lane_data[6]),
    .lane_ready    (spine_lane_ready[6]),
    .busy          (part_busy[6]),
    .clamp_window  (part_clamp_window[6]),
    .clamp_row     (part_clamp_row[6])
  );

  slc_part u_part7 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .wake          (wake[7]),
    .strip_id      (3'd7),
    .cfg_layer1_en (spine_layer1_enable),
    .cfg_aniso_en  (spine_aniso_enable),
    .cfg_width0    (spine_width[0]),
    .cfg_height0   (spine_height[0]),
    .cfg_width1    (spine_width[1]),
    .cfg_height1   (spine_height[1]),
    .frame_start   (spine_frame_start),
    .slice_go      (spine_slice_go),
    .slice_half    (spine_slice_half),
    .grid_valid    (spine_grid_valid),
    .grid_layer    (spine_grid_layer),
    .grid_row      (spine_grid_row),
    .grid_index    (spine_grid_index),
    .grid_u        (spine_grid_u),
    .grid_v        (spine_grid_v),
    .grid_ok       (spine_grid_ok),
    .fill_valid    (spine_fill_valid),
    .fill_strip    (spine_fill_strip),
    .fill_layer    (spine_fill_layer),
    .fill_row      (spine_fill_row),
    .fill_beat     (spine_fill_beat),
    .fill_x0       (spine_fill_x0),
    .fill_data     (spine_fill_data),
    .rel_valid     (part_rel_valid[7]),
    .rel_layer     (part_rel_layer[7]),
    .lane_valid    (part_lane_valid[7]),
    .lane_data     (part_lane_data[7]),
    .lane_ready    (spine_lane_ready[7]),
    .busy          (part_busy[7]),
    .clamp_window  (part_clamp_window[7]),
    .clamp_row     (part_clamp_row[7])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[35:32] = 4'd0;

endmodule
