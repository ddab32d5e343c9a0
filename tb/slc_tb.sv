// Top-level testbench of slc_top: one or more tests per run (+test=NAME[,NAME...]), expected
// streams from tests/cases
module slc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // A frame has at most 511 slices; the beats of at most 64 are compared
  localparam int MAX_SLICES = 512;
  localparam int COMPARED_SLICES = 64;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_WRITES = 256;
  localparam int SLICE_BEATS = 1920;
  localparam int FAST_LINE = 16;
  localparam int SLICE_LIMIT = 6000;
  // First slice of a frame: eight rows per strip and layer (4,096 beats) come before it
  localparam int FRAME_START_LIMIT = 12000;
  localparam int LATCH_SLACK = 16;
  // Root gates close within this many cycles of the last read beat and pixel beat: the wake
  // registers hold 4 (top) and 8 (partitions) cycles after the last activity, which the
  // partition's pipeline and lane drain and the spine registers follow
  localparam int GATE_SETTLE = 16;
  localparam int STALL_LIMIT = 40000;
  // A held pixel stream fills the lanes (32 pixels, the pixel unit's five and its output
  // queue) within about 120 cycles
  localparam int HOLD_CYCLES = 1500;
  localparam int LANES_FULL_CYCLES = 300;
  // Read latency that keeps reads outstanding over two core resets and the programming after them
  localparam int SLOW_FABRIC_CYCLES = 10000;
  localparam longint RUN_LIMIT = 6000000;
  // A slice still to come this long after the scheduling runs' display has shown its last frame
  // will not come
  localparam int SCHEDULE_WAIT = 30000;
  // Read beats outstanding when the resets of the reset_near run come
  localparam int NEAR_OUTSTANDING = 100;
  // FRAME_GAP of the scheduling and reset_near tests, two of the workload's lines. There the
  // blanking before each frame only delays its slice 0, and a gap needs only to be longer than
  // a line to be told from one.
  localparam logic [31:0] SHORT_FRAME_GAP = 32'd2000;
  localparam int MOST_PRINTS = 20;
  // The register port reset reaches its registers at the third reg_clk edge after the pin falls,
  // so outputs show it from the fourth. The core reset passes one more register after its
  // synchronizer, so it reaches the core's registers at the fourth clk edge.
  localparam int PORT_RESET_EDGES = 4;
  localparam int CORE_RESET_EDGES = 5;
  // In test mode a core reset passes that register from the pin, and releases with the pin,
  // then the 16-cycle stretch and the units' own reset registers follow
  localparam int TEST_MODE_RESET_EDGES = 2;
  localparam int TEST_MODE_RELEASE_EDGES = 18;
  // Through the synchronizer the release takes its two stages more
  localparam int CORE_RELEASE_EDGES = TEST_MODE_RELEASE_EDGES + 2;

  // Register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] FRAME_GAP = 8'h02;
  localparam logic [7:0] ACTIVE_LINES = 8'h03;
  localparam logic [7:0] LEAD = 8'h04;
  localparam logic [7:0] DISPLAY_CY = 8'h06;
  localparam logic [7:0] FOCAL = 8'h07;
  localparam logic [7:0] COMMIT = 8'h08;
  localparam logic [7:0] L0_BASE_HI = 8'h11;
  localparam logic [7:0] WINDOW_CLAMPS = 8'h30;
  localparam logic [7:0] ROW_CLAMPS = 8'h31;
  localparam logic [7:0] OVERRUNS = 8'h32;
  localparam logic [7:0] AXI_ERRORS = 8'h33;
  localparam logic [7:0] SLICES = 8'h34;
  localparam logic [7:0] LAST_SLICE_CYCLES = 8'h35;
  localparam logic [7:0] POSE_TIME_LO = 8'h36;
  localparam logic [7:0] POSE_TIME_HI = 8'h37;
  localparam logic [7:0] LINE = 8'h38;

  // Clocks and resets
  logic   clk;
  logic   reg_clk;
  logic   rst_n;
  logic   reg_rst_n;
  longint cycle;
  real    period_ns;

  // DUT ports
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         pose_valid;
  logic         pose_ready;
  logic [127:0] pose_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [255:0] pix_data;
  logic         pix_eol;
  logic         pix_eos;
  logic         line_toggle;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Error counts of the bench models
  int axi_errors;
  int pixel_errors;
  int port_errors;

  // Run settings. A run's tests go in the order given, each after a power-up of its own.
  string       run_tests [$];
  int          test_errors [$];
  int          test_index;
  int          errors_from;
  string       test_name;
  string       case_name;
  string       forced_case;
  string       folder;
  string       step;
  int          seed;
  int          slice_limit;
  int          errors;
  int          prints;
  bit          powered;
  bit          axi_checks;

  // The case
  logic [39:0]  case_writes [MAX_WRITES];
  logic [127:0] case_poses [MAX_SLICES];
  logic [31:0]  case_meta [16];
  int           write_count;
  int           slice_count;
  int           beat_count;
  int           line_period;
  logic [31:0]  image [256];
  logic [39:0]  case_updates [MAX_WRITES];
  int           update_count;
  int           compare_from;
  int           row_count;
  int           frame_gap;
  int           active_lines;
  int           lead;
  int           frame_slices;

  // Line driver and slice pacing
  bit     lines_on;
  bit     lines_hold;
  longint edges;
  int     pass_id;
  int     pass_slices;
  int     due_allowed;
  int     poses_done;
  int     slices_made_due;
  int     next_frame_slice;
  longint due_cycle [MAX_SLICES];
  longint pass_start_cycle;

  // Free-running display of the scheduling runs: frame and line as the block counts them, the
  // next slice of the frame, and each expected slice's frame and index in it
  bit     panel_on;
  bit     panel_done;
  bit     panel_running;
  int     panel_frame;
  int     panel_line;
  int     panel_next;
  longint panel_end_at;
  longint frame_start_at [MAX_FRAMES];
  longint line0_at [MAX_FRAMES];
  int     slice_frame [MAX_SLICES];
  int     slice_of_frame [MAX_SLICES];

  // Display: the line of the next edge, blanking, and edges of a frame in progress at pass start
  int     display_line;
  int     last_line;
  bit     blanking;
  bit     frame_on;
  int     pre_lines;
  int     pre_left;

  // Pose variants for the register run
  bit     stamped_poses;
  bit     skip_first_pose;

  // Root gates closed from gates_from, after the read or pixel beat at last_transfer. The
  // project's own bench run binds a watch of the gate enables to these (tb/slc_tb_gates.sv).
  bit     gates_quiet;
  longint gates_from;
  longint last_transfer;

  // Slice measurements of the current pass
  longint measured [MAX_SLICES];
  longint latch_at [MAX_SLICES];
  int     axi_error_base;
  int     poses_accepted;

  // Reset monitors
  int   core_low_edges;
  int   core_high_edges;
  int   reg_low_edges;
  int   core_low_reg_edges;
  logic ack_previous;
  logic request_previous;

  //--------------------------------------------------------------------------------------------
  // Clocks

  initial begin
    realtime high_time;
    realtime low_time;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.1;
    forever begin
      #2.5 reg_clk = ~reg_clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  //--------------------------------------------------------------------------------------------
  // Design and bench models

  slc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready),
    .pose_data   (pose_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_eol     (pix_eol),
    .pix_eos     (pix_eos),
    .line_toggle (line_toggle),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  slc_tb_axi u_axi (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .cycle        (cycle),
    .check_enable (axi_checks),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .errors       (axi_errors)
  );

  slc_tb_pose u_pose (
    .clk        (clk),
    .pose_valid (pose_valid),
    .pose_ready (pose_ready),
    .pose_data  (pose_data),
    .accepted   (poses_accepted)
  );

  slc_tb_pixels #(
    .MAX_SLICES      (MAX_SLICES),
    .COMPARED_SLICES (COMPARED_SLICES)
  ) u_pixels (
    .clk       (clk),
    .cycle     (cycle),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_eol   (pix_eol),
    .pix_eos   (pix_eos),
    .errors    (pixel_errors)
  );

  slc_tb_regs u_regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .errors    (port_errors)
  );

  //--------------------------------------------------------------------------------------------
  // Verdict

  function automatic int total_errors();
    return errors + axi_errors + pixel_errors + port_errors;
  endfunction

  function automatic void complain(input string text);
    errors++;
    if (prints < MOST_PRINTS) begin
      prints++;
      $display("ERROR cycle %0d (%s): %s", cycle, step, text);
    end
  endfunction

  // Errors of each test of the run so far, and the verdict
  task automatic finish_run();
    string failed;
    test_errors[test_index] = total_errors() - errors_from;
    failed = "";
    for (int i = 0; i <= test_index; i++) begin
      if (run_tests.size() > 1) begin
        $display("test %s: %0d errors", run_tests[i], test_errors[i]);
      end
      if (test_errors[i] != 0) begin
        failed = {failed, failed == "" ? "" : ",", run_tests[i]};
      end
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s (bench %0d, axi %0d, pixels %0d, register port %0d)",
               total_errors(), failed, errors, axi_errors, pixel_errors, port_errors);
    end
    $finish;
  endtask

  // Watchdog: a slice that makes no progress, or a run that goes on too long
  always @(posedge clk) begin
    longint progress;
    progress = pass_start_cycle;
    if (u_pixels.last_beat_cycle > progress) begin
      progress = u_pixels.last_beat_cycle;
    end
    if (u_axi.last_beat_cycle > progress) begin
      progress = u_axi.last_beat_cycle;
    end
    if (slices_made_due > 0 && due_cycle[slices_made_due - 1] > progress) begin
      progress = due_cycle[slices_made_due - 1];
    end
    if (lines_on && rst_n && slices_made_due > u_pixels.slices_done && cycle - progress > STALL_LIMIT) begin
      $display("ERROR cycle %0d (%s): watchdog: slice %0d is due but no pixel or AXI beat came for %0d cycles",
               cycle, step, u_pixels.slices_done, STALL_LIMIT);
      $display("BENCH FAIL: watchdog in test %s", test_name);
      $finish;
    end
    if (cycle > RUN_LIMIT) begin
      $display("ERROR cycle %0d (%s): watchdog: the run exceeded %0d cycles", cycle, step, RUN_LIMIT);
      $display("BENCH FAIL: watchdog in test %s", test_name);
      $finish;
    end
    if (total_errors() - errors_from > 50) begin
      $display("BENCH FAIL: over 50 errors in test %s, stopped", test_name);
      $finish;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Reset and unknown-value monitors

  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    core_low_reg_edges = 0;
    ack_previous = 1'b0;
    request_previous = 1'b0;
  end

  always @(posedge clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    core_high_edges = rst_n ? core_high_edges + 1 : 0;
    if (powered && rst_n && $isunknown({pix_valid, axi_arvalid, axi_rready, pose_ready})) begin
      complain($sformatf("unknown control output: pix_valid %b axi_arvalid %b axi_rready %b pose_ready %b",
                         pix_valid, axi_arvalid, axi_rready, pose_ready));
    end
    if (!rst_n && core_low_edges >= CORE_RESET_EDGES) begin
      if (pose_ready !== 1'b0 || pix_valid !== 1'b0 || axi_rready !== 1'b0) begin
        complain($sformatf("during core reset pose_ready %b pix_valid %b axi_rready %b, expected all 0",
                           pose_ready, pix_valid, axi_rready));
      end
    end
    if (powered && rst_n && core_high_edges > 32 && (pose_ready !== 1'b1 || axi_rready !== 1'b1)) begin
      complain($sformatf("outside core reset pose_ready %b axi_rready %b, expected both 1", pose_ready, axi_rready));
    end
  end

  always @(posedge reg_clk) begin
    reg_low_edges = reg_rst_n ? 0 : reg_low_edges + 1;
    core_low_reg_edges = rst_n ? 0 : core_low_reg_edges + 1;
    if (powered && reg_rst_n && $isunknown(reg_ack)) begin
      complain("reg_ack unknown");
    end
    if (!reg_rst_n && reg_low_edges >= PORT_RESET_EDGES && (reg_ack !== 1'b0 || reg_rdata !== 32'h0)) begin
      complain($sformatf("during register port reset reg_ack %b reg_rdata %h, expected 0", reg_ack, reg_rdata));
    end
    if (powered && reg_ack && !ack_previous && core_low_reg_edges >= 4) begin
      complain("reg_ack rose during core reset");
    end
    // An access that the reset pin cut may still finish before the reset reaches the port
    if (powered && (reg_rst_n || reg_low_edges >= PORT_RESET_EDGES) && reg_ack && !ack_previous && !request_previous) begin
      complain("reg_ack rose with no request");
    end
    ack_previous = reg_ack;
    request_previous = reg_req;
  end

  //--------------------------------------------------------------------------------------------
  // Line driver. The display sends lines 0 to active_lines - 1, then no edge in vertical
  // blanking for frame_gap cycles, where the block sees the frame start and slice 0 becomes
  // due, and for LEAD lines more. A pass begins with the last pre_lines lines of a frame in
  // progress. The bench holds the edge that makes a slice due, or the start of blanking for
  // slice 0, until that slice may come, and runs lines past the frame's rows meanwhile.

  // Line of slice k of a frame, or -1 for the frame start
  function automatic int due_line(input int slice);
    return 8 * slice - lead >= 0 ? 8 * slice - lead : -1;
  endfunction

  function automatic bit edge_allowed(input bit is_due);
    int k;
    k = slices_made_due;
    if (lines_hold) begin
      return 1'b0;
    end
    if (is_due) begin
      if (k >= pass_slices || k >= due_allowed || poses_done <= k) begin
        return 1'b0;
      end
      if (k >= 2 && u_pixels.slices_started < k) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic make_due(input longint at);
    due_cycle[slices_made_due] = at;
    slices_made_due++;
    next_frame_slice = (next_frame_slice + 1) % frame_slices;
  endtask

  initial begin
    int count;
    int distance;
    bit in_rows;
    bit is_due;
    bit fast;
    count = 0;
    forever begin
      @(negedge clk);
      if (!lines_on) begin
        count = 0;
        continue;
      end
      count++;
      if (blanking) begin
        if (count >= frame_gap + lead * line_period) begin
          blanking = 1'b0;
          display_line = 0;
          count = 0;
        end
        continue;
      end
      if (count > frame_gap - 4 * LATCH_SLACK && slices_made_due < pass_slices) begin
        complain($sformatf("the bench held the lines for %0d cycles, which the block takes for a frame start", count));
        count = 0;
      end
      in_rows = frame_on && display_line < active_lines;
      distance = in_rows && due_line(next_frame_slice) >= 0 ? due_line(next_frame_slice) - display_line : active_lines;
      is_due = distance == 0;
      fast = (!in_rows || distance > 12) && slices_made_due == u_pixels.slices_done;
      // After the pass's last due slice the lines go as slowly as the frame gap allows, since a
      // pause as long as the gap is a frame start, which begins the next frame's slices
      if (slices_made_due >= pass_slices && count < frame_gap - 4 * LATCH_SLACK) begin
        continue;
      end
      if (count < (fast ? FAST_LINE : line_period)) begin
        continue;
      end
      if (!edge_allowed(is_due)) begin
        continue;
      end
      line_toggle = ~line_toggle;
      if (is_due) begin
        make_due(cycle);
      end
      if (frame_on) begin
        last_line = display_line;
      end
      display_line++;
      edges++;
      count = 0;

      // Blanking after this edge once slice 0 of the next frame may come
      if (pre_left > 0) begin
        pre_left--;
      end
      if (pre_left == 0 && !in_rows && next_frame_slice == 0 && edge_allowed(1'b1)) begin
        make_due(cycle + frame_gap);
        blanking = 1'b1;
        frame_on = 1'b1;
      end
    end
  end

  // A slice must not start before it is due
  always @(posedge clk) begin
    int reported;
    if (u_pixels.slices_started == 0) begin
      reported = 0;
    end
    if ((lines_on || panel_on) && u_pixels.checking && u_pixels.slices_started > slices_made_due && u_pixels.slices_started > reported) begin
      reported = u_pixels.slices_started;
      complain($sformatf("slice %0d started with only %0d slices due%s", u_pixels.slices_started - 1, slices_made_due,
                         panel_on ? {", at ", panel_position(cycle)} : ""));
    end
  end

  //--------------------------------------------------------------------------------------------
  // Register access

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit completed;
    u_regs.access(1'b1, address, data, value, completed);
    if (!completed) begin
      complain($sformatf("write of %h to register %h did not complete", data, address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit completed;
    u_regs.access(1'b0, address, 32'h0, value, completed);
    if (!completed) begin
      complain($sformatf("read of register %h did not complete", address));
    end
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want) begin
      complain($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
    end
  endtask

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      8'h00: return 32'h6;
      8'h02: return 32'd458170;
      8'h03: return 32'd1920;
      8'h04: return 32'd8;
      8'h05: return 32'd960;
      8'h06: return 32'd960;
      8'h07: return 32'd1024;
      8'h12, 8'h22: return 32'd8192;
      8'h13, 8'h23: return 32'd1920;
      8'h14, 8'h24: return 32'd1920;
      8'h15, 8'h25: return 32'd1024 << 16;
      8'h17, 8'h27: return 32'd960 << 16;
      8'h19, 8'h29: return 32'd1024 << 16;
      8'h1A, 8'h2A: return 32'd960 << 16;
      8'h1D, 8'h2D: return 32'd1 << 16;
      default: return 32'h0;
    endcase
  endfunction

  // Writable bits; zero for registers that are not read/write
  function automatic logic [31:0] rw_mask(input logic [7:0] address);
    case (address)
      8'h00: return 32'h7;
      8'h02: return 32'hFF_FFFF;
      8'h03, 8'h04, 8'h05, 8'h06, 8'h07: return 32'hFFF;
      8'h10, 8'h20: return 32'hFFFF_FFE0;
      8'h11, 8'h21: return 32'hFF;
      8'h12, 8'h22: return 32'h000F_FFE0;
      8'h13, 8'h23, 8'h14, 8'h24: return 32'hFFF;
      default: return (address[7:4] == 4'h1 || address[7:4] == 4'h2) && address[3:0] >= 4'h5 && address[3:0] <= 4'hD
                      ? 32'hFFFF_FFFF : 32'h0;
    endcase
  endfunction

  //--------------------------------------------------------------------------------------------
  // Case files

  task automatic load_case();
    string file;
    for (int i = 0; i < 16; i++) begin
      case_meta[i] = '0;
    end
    for (int i = 0; i < MAX_WRITES; i++) begin
      case_writes[i] = '0;
    end
    for (int i = 0; i < MAX_SLICES; i++) begin
      case_poses[i] = '0;
    end
    for (int i = 0; i < MAX_WRITES; i++) begin
      case_updates[i] = '0;
    end
    folder = {"tests/cases/", case_name, "/"};
    file = {folder, "meta.hex"};
    $readmemh(file, case_meta);
    write_count = int'(case_meta[0]);
    slice_count = int'(case_meta[1]);
    beat_count = int'(case_meta[2]);
    line_period = int'(case_meta[7]);
    update_count = int'(case_meta[9]);
    compare_from = int'(case_meta[10]);
    row_count = int'(case_meta[11]);
    if (slice_count < 1 || slice_count > MAX_SLICES || compare_from >= slice_count
        || beat_count != SLICE_BEATS * (slice_count - compare_from)
        || write_count > MAX_WRITES || update_count > MAX_WRITES || line_period < 16) begin
      complain($sformatf("case %s: unusable meta.hex (writes %0d, slices %0d from %0d compared, beats %0d, line period %0d)",
                         case_name, write_count, slice_count, compare_from, beat_count, line_period));
      finish_run();
    end
    if (write_count > 0) begin
      $readmemh({folder, "regs.hex"}, case_writes);
    end
    if (update_count > 0) begin
      $readmemh({folder, "update.hex"}, case_updates);
    end
    $readmemh({folder, "poses.hex"}, case_poses);
    if (!u_pixels.load({folder, "beats.hex"}, beat_count)) begin
      complain($sformatf("case %s: beats.hex does not hold %0d beats", case_name, beat_count));
      finish_run();
    end
    u_pixels.first_compared = SLICE_BEATS * compare_from;
    if (!u_axi.load_rows({folder, "fetches.hex"}, row_count)) begin
      complain($sformatf("case %s: fetches.hex does not hold %0d rows", case_name, row_count));
      finish_run();
    end

    // Register image after the case's writes
    for (int a = 0; a < 256; a++) begin
      image[a] = reset_value(8'(a));
    end
    for (int i = 0; i < write_count; i++) begin
      image[case_writes[i][39:32]] = case_writes[i][31:0];
    end
    frame_gap = int'(image[FRAME_GAP][23:0]);
    active_lines = int'(image[ACTIVE_LINES][11:0]);
    lead = int'(image[LEAD][11:0]);
    frame_slices = active_lines / 8;
    if (frame_gap < 2 * line_period || frame_slices < 1 || lead > 8) begin
      complain($sformatf("case %s: frame gap %0d, active lines %0d, lead %0d", case_name, frame_gap, active_lines, lead));
      finish_run();
    end
    if (slice_limit > 0 && slice_limit < slice_count) begin
      slice_count = slice_limit;
    end

    // Layer buffers for the AXI model
    for (int l = 0; l < 2; l++) begin
      logic [7:0] at;
      longint base;
      at = 8'h10 + 8'(16 * l);
      base = (longint'(image[at + 1][7:0]) << 32) | longint'(image[at] & 32'hFFFF_FFE0);
      u_axi.set_layer(l, base, longint'(image[at + 2] & 32'h000F_FFE0), longint'(image[at + 3][11:0]),
                      longint'(image[at + 4][11:0]));
    end
    u_axi.set_error(case_meta[8] != 0, case_meta[8]);
    $display("case %s: %0d slices, %0d register writes, line period %0d cycles, frame gap %0d, active %0d, lead %0d, CTRL %h",
             case_name, slice_count, write_count, line_period, frame_gap, active_lines, lead, case_meta[6]);
    if (compare_from > 0) begin
      $display("case %s: beats compared from slice %0d", case_name, compare_from);
    end
    if (row_count > 0) begin
      $display("case %s: the origin of every fetched row compared with the model's %0d rows", case_name, row_count);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Slice passes

  function automatic logic [127:0] pose_for(input int slice, input int copy);
    if (stamped_poses) begin
      return {64'h5EED_0000_0000_0000 | 64'(slice) << 16 | 64'(copy), case_poses[slice][63:0]};
    end
    return case_poses[slice];
  endfunction

  function automatic int pose_copies();
    return stamped_poses ? 3 : 1;
  endfunction

  // Offers pose k once slice k-1 has latched its own (its first beat has left)
  task automatic offer_poses(input int pass);
    int target;
    for (int k = 0; k < pass_slices; k++) begin
      if (k > 0) begin
        if (!stamped_poses && case_poses[k] == case_poses[k - 1]) begin
          wait (poses_done >= k || pass_id != pass);
        end else begin
          wait (u_pixels.slices_started >= k || pass_id != pass);
        end
      end
      if (pass_id != pass) begin
        return;
      end
      if (!(k == 0 && skip_first_pose)) begin
        target = poses_accepted + pose_copies();
        for (int c = 0; c < pose_copies(); c++) begin
          u_pose.push(pose_for(k, c));
        end
        wait (poses_accepted >= target || pass_id != pass);
      end
      if (pass_id != pass) begin
        return;
      end
      poses_done = k + 1;
    end
  endtask

  // Programs the case, enables the block and lets the lines run
  task automatic start_pass(input int slices, input int allowed);
    program_pass(slices, allowed);
    lines_on = 1'b1;
    step = "slices";
  endtask

  // Programs the case and enables the block
  task automatic program_pass(input int slices, input int allowed);
    int pass;
    lines_on = 1'b0;
    lines_hold = 1'b0;
    edges = 0;
    slices_made_due = 0;
    next_frame_slice = 0;
    display_line = 0;
    last_line = 0;
    blanking = 1'b0;
    frame_on = 1'b0;
    pre_left = pre_lines;
    poses_done = 0;
    pass_slices = slices;
    due_allowed = allowed;
    pass_id++;
    pass = pass_id;
    pass_start_cycle = cycle;
    for (int k = 0; k < MAX_SLICES; k++) begin
      due_cycle[k] = 0;
      measured[k] = 0;
      latch_at[k] = -1;
    end
    u_pixels.restart();
    u_pixels.expected_beats = SLICE_BEATS * slices;
    u_pixels.checking = 1'b1;
    step = "programming";
    // The case's commit takes CTRL's layer and anisotropy enables with the layers
    reg_write(CTRL, case_meta[6]);
    for (int i = 0; i < write_count; i++) begin
      reg_write(case_writes[i][39:32], case_writes[i][31:0]);
    end
    fork
      offer_poses(pass);
    join_none
    reg_write(CTRL, case_meta[6] | 32'h1);
    axi_error_base = u_axi.error_beats;
  endtask

  // Slice k overran when its predecessor was still running as it became due
  function automatic bit overrun_certain(input int k);
    return k > 0 && u_pixels.eos_cycle[k - 1] > due_cycle[k] + 12;
  endfunction

  function automatic bit overrun_possible(input int k);
    return k > 0 && u_pixels.eos_cycle[k - 1] + 4 >= due_cycle[k];
  endfunction

  task automatic wait_slice(input int k);
    step = $sformatf("slice %0d", k);
    wait (u_pixels.slices_done > k);
  endtask

  // Cycle count of slice k, and LAST_SLICE_CYCLES and SLICES against it
  task automatic slice_checks(input int k);
    logic [31:0] last;
    logic [31:0] count;
    string       text;
    measured[k] = u_pixels.eos_cycle[k] - due_cycle[k];
    if (u_pixels.first_cycle[k] < due_cycle[k]) begin
      complain($sformatf("slice %0d: first beat at cycle %0d, before the slice became due at %0d", k,
                         u_pixels.first_cycle[k], due_cycle[k]));
    end
    text = $sformatf("slice %0d: due at cycle %0d, first beat %0d, last beat %0d, %0d cycles", k, due_cycle[k],
                     u_pixels.first_cycle[k], u_pixels.eos_cycle[k], measured[k]);
    if (u_pixels.slices_done == k + 1) begin
      reg_read(LAST_SLICE_CYCLES, last);
      reg_read(SLICES, count);
      if (u_pixels.slices_done == k + 1) begin
        text = {text, $sformatf(", LAST_SLICE_CYCLES %0d", last)};
        latch_at[k] = u_pixels.eos_cycle[k] - longint'(last);
        if (count != k + 1) begin
          complain($sformatf("SLICES reads %0d after slice %0d, expected %0d", count, k, k + 1));
        end
        if (last == 0 || last > measured[k]) begin
          complain($sformatf("LAST_SLICE_CYCLES %0d after slice %0d, but the slice ended %0d cycles after its line edge",
                             last, k, measured[k]));
        end else if (!overrun_possible(k) && measured[k] - last > LATCH_SLACK) begin
          complain($sformatf("LAST_SLICE_CYCLES %0d after slice %0d: the latch came %0d cycles after the line edge",
                             last, k, measured[k] - last));
        end else if (overrun_certain(k) && (last > u_pixels.eos_cycle[k] - u_pixels.eos_cycle[k - 1]
                     || last + 2 < u_pixels.eos_cycle[k] - u_pixels.eos_cycle[k - 1])) begin
          // A slice that became due while its predecessor ran starts in the cycle after that one ends
          complain($sformatf("LAST_SLICE_CYCLES %0d after slice %0d, which waited for slice %0d; the two ends are %0d cycles apart",
                             last, k, k - 1, u_pixels.eos_cycle[k] - u_pixels.eos_cycle[k - 1]));
        end
      end
    end
    if (u_pixels.slices_done != k + 1) begin
      text = {text, ", LAST_SLICE_CYCLES not read: the next slice ended first"};
    end
    $display("%s", text);
  endtask

  // Worst slice after slice 0
  function automatic longint worst_slice();
    longint worst;
    worst = 0;
    for (int k = 1; k < pass_slices; k++) begin
      if (measured[k] > worst) begin
        worst = measured[k];
      end
    end
    return worst;
  endfunction

  // Waits until the AXI model has had nothing to do for quiet cycles
  task automatic wait_axi_idle(input int quiet, input int limit);
    int waited;
    waited = 0;
    while (u_axi.outstanding_bursts != 0 || axi_arvalid || cycle - u_axi.last_ar_cycle < quiet
           || cycle - u_axi.last_beat_cycle < quiet) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        complain($sformatf("reads still going on %0d cycles after the last slice (%0d bursts outstanding)",
                           limit, u_axi.outstanding_bursts));
        return;
      end
    end
  endtask

  // Stream complete, then the counters against the case
  task automatic end_checks();
    logic [31:0] value;
    int overrun_low;
    int overrun_high;
    step = "end of the case";
    wait_axi_idle(300, 60000);
    repeat (200) @(posedge clk);
    if (u_pixels.beats != SLICE_BEATS * pass_slices) begin
      complain($sformatf("%0d pixel beats, expected %0d", u_pixels.beats, SLICE_BEATS * pass_slices));
    end
    overrun_low = 0;
    overrun_high = 0;
    for (int k = 1; k < pass_slices; k++) begin
      overrun_low += overrun_certain(k);
      overrun_high += overrun_possible(k);
    end
    // The case's counters hold after its last slice
    if (pass_slices == int'(case_meta[1])) begin
      expect_reg(WINDOW_CLAMPS, case_meta[3], "WINDOW_CLAMPS after the case");
      expect_reg(ROW_CLAMPS, case_meta[4], "ROW_CLAMPS after the case");
      if (u_axi.error_beats - axi_error_base != case_meta[5]) begin
        complain($sformatf("the AXI model answered %0d beats with SLVERR, the case expects %0d",
                           u_axi.error_beats - axi_error_base, case_meta[5]));
      end
    end else begin
      $display("note: the pass runs %0d slices and the case %0d, so its clamp counts were not compared", pass_slices, case_meta[1]);
    end
    expect_reg(AXI_ERRORS, u_axi.error_beats - axi_error_base, "AXI_ERRORS against the SLVERR beats delivered");
    if (row_count > 0) begin
      if (u_axi.foreign_rows != 0 || (pass_slices == int'(case_meta[1]) && u_axi.rows_not_fetched() != 0)) begin
        complain($sformatf("%0d rows fetched at origins the model does not give them, %0d of the model's %0d rows not fetched",
                           u_axi.foreign_rows, u_axi.rows_not_fetched(), row_count));
      end
      $display("rows: %0d of the model's %0d fetched at its origins, %0d others", row_count - u_axi.rows_not_fetched(),
               row_count, u_axi.foreign_rows);
    end
    expect_reg(SLICES, pass_slices, "SLICES after the case");
    reg_read(OVERRUNS, value);
    if (value < overrun_low || value > overrun_high) begin
      complain($sformatf("OVERRUNS reads %0d; the line edges and slice ends give %0d to %0d",
                         value, overrun_low, overrun_high));
    end
    $display("counters: OVERRUNS %0d (expected %0d to %0d), WINDOW_CLAMPS %0d, ROW_CLAMPS %0d, AXI_ERRORS %0d",
             value, overrun_low, overrun_high, case_meta[3], case_meta[4], u_axi.error_beats - axi_error_base);
    expect_reg(STATUS, {29'h0, u_axi.error_beats != axi_error_base, value != 0, 1'b0}, "STATUS when idle after the case");
  endtask

  // Every slice of the pass with its checks, then the end checks
  task automatic run_slices(input int first);
    for (int k = first; k < pass_slices; k++) begin
      wait_slice(k);
      slice_checks(k);
    end
    end_checks();
  endtask

  //--------------------------------------------------------------------------------------------
  // Resets

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #0.31;
    reg_rst_n = 1'b1;
    repeat (7) @(posedge clk);
    #0.23;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    powered = 1'b1;
    axi_checks = 1'b1;
  endtask

  // Core reset asserted between clock edges; the pass in progress is dropped
  task automatic core_reset_begin();
    #0.27;
    rst_n = 1'b0;
    pass_id++;
    lines_on = 1'b0;
    u_pose.flush();
    u_pixels.checking = 1'b0;
  endtask

  task automatic core_reset_end();
    #0.19;
    rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------------------------
  // Runs

  // From the end of slice k, once reads and pixels have settled, every root gate must stay
  // closed until the next slice is let come
  task automatic gates_closed_after(input int k);
    wait (u_pixels.slices_done > k);
    wait_axi_idle(GATE_SETTLE, 60000);
    while (cycle - u_pixels.last_beat_cycle < GATE_SETTLE) begin
      @(posedge clk);
    end
    gates_from = cycle;
    last_transfer = u_axi.last_beat_cycle > u_pixels.last_beat_cycle ? u_axi.last_beat_cycle : u_pixels.last_beat_cycle;
    gates_quiet = 1'b1;
  endtask

  // A case through every slice; the workload adds the figure and a quiet stretch
  task automatic test_stream(input bit workload, input bit limit_slices);
    int quiet_after;
    int activity;
    realtime quiet_start;
    quiet_after = workload ? (slice_count >= 4 ? 2 : slice_count - 2) : -1;
    start_pass(slice_count, quiet_after >= 0 ? quiet_after + 1 : slice_count);
    for (int k = 0; k < pass_slices; k++) begin
      if (k == quiet_after) begin
        fork
          gates_closed_after(k);
        join_none
      end
      if (k == quiet_after + 1 && quiet_after >= 0) begin
        // Quiet stretch for the idle share of the power figure
        lines_hold = 1'b1;
        due_allowed = slice_count;
        step = "quiet stretch";
        wait (gates_quiet);
        wait_axi_idle(300, 60000);
        quiet_start = $realtime;
        activity = u_axi.bursts_accepted + u_pixels.beats;
        repeat (5000) @(posedge clk);
        if (u_axi.bursts_accepted + u_pixels.beats != activity) begin
          complain("reads or pixels during the quiet stretch");
        end
        $display("FIGURE quiet_start_ns %0.1f", quiet_start);
        $display("FIGURE quiet_end_ns %0.1f", $realtime);
        gates_quiet = 1'b0;
        lines_hold = 1'b0;
      end
      wait_slice(k);
      slice_checks(k);
    end
    end_checks();
    if (workload) begin
      $display("FIGURE slice_cycles %0d", worst_slice());
    end else begin
      $display("worst slice after slice 0: %0d cycles", worst_slice());
    end
    if (limit_slices && worst_slice() > SLICE_LIMIT) begin
      complain($sformatf("a slice after slice 0 took %0d cycles, over %0d", worst_slice(), SLICE_LIMIT));
    end
    if (limit_slices && measured[0] > FRAME_START_LIMIT) begin
      complain($sformatf("slice 0 took %0d cycles, over %0d", measured[0], FRAME_START_LIMIT));
    end
  endtask

  // pix_ready held low in slice 1 until every lane is full, while rows are still being
  // fetched. The fill beats that arrive then meet a partition whose pixel issue has stopped.
  task automatic hold_pixels();
    int fill_beats;
    wait (u_pixels.beats >= SLICE_BEATS + 2 * 240);
    u_pixels.hold_ready(HOLD_CYCLES);
    repeat (LANES_FULL_CYCLES) @(posedge clk);
    fill_beats = 0;
    repeat (HOLD_CYCLES - LANES_FULL_CYCLES) begin
      @(posedge clk);
      fill_beats += int'(axi_rvalid && axi_rready);
    end
    $display("pixel stream held for %0d cycles from cycle %0d: %0d read beats once the lanes were full",
             HOLD_CYCLES, cycle - HOLD_CYCLES, fill_beats);
    if (fill_beats == 0) begin
      complain("no read beat arrived while the pixel stream was held with full lanes");
    end
  endtask

  // Sticky STATUS bit and its counter: w1c, and a write clears the counter
  task automatic status_clear_checks(input int bit_index, input logic [7:0] counter, input string name);
    logic [31:0] value;
    step = $sformatf("clearing %s", name);
    reg_read(STATUS, value);
    if (!value[bit_index]) begin
      complain($sformatf("STATUS.%s is 0 after the case", name));
    end
    reg_write(STATUS, ~(32'h1 << bit_index));
    reg_read(STATUS, value);
    if (!value[bit_index]) begin
      complain($sformatf("STATUS.%s cleared by a write of 0 to it", name));
    end
    reg_write(STATUS, 32'h1 << bit_index);
    expect_reg(STATUS, 32'h0, $sformatf("STATUS after writing 1 to %s", name));
    reg_read(counter, value);
    if (value == 0) begin
      complain($sformatf("the %s counter is 0 after the case", name));
    end
    reg_write(counter, 32'h1234_5678);
    expect_reg(counter, 32'h0, $sformatf("the %s counter after a write", name));
  endtask

  // The next case of a run: the block is disabled and its counters and sticky status bits
  // cleared first
  task automatic next_case(input string name);
    step = "next case";
    lines_on = 1'b0;
    reg_write(CTRL, case_meta[6]);
    for (int a = 8'h30; a <= 8'h34; a++) begin
      reg_write(8'(a), 32'h0);
    end
    reg_write(STATUS, 32'h6);
    case_name = name;
    load_case();
  endtask

  // Two-slice frames: the last slice of the first frame must still run at the second frame
  // start, so slice 0 of that frame waits for it and then restarts the frame
  task automatic test_boundary();
    test_stream(1'b0, 1'b0);
    if (!overrun_certain(frame_slices)) begin
      complain($sformatf("slice %0d ended at cycle %0d, before the frame start at %0d", frame_slices - 1,
                         u_pixels.eos_cycle[frame_slices - 1], due_cycle[frame_slices]));
    end
    status_clear_checks(1, OVERRUNS, "OVERRUN");
  endtask

  // A pose offered while the core reset lasts is taken at the clk edge at which pose_ready
  // rises, the core's first cycle out of reset
  task automatic pose_after_core_reset();
    int taken;
    taken = poses_accepted;
    for (int edge_count = 1; edge_count <= CORE_RELEASE_EDGES; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (pose_ready !== (edge_count == CORE_RELEASE_EDGES)) begin
        complain($sformatf("pose_ready %b after clk edge %0d of the core reset's release, expected it to rise at edge %0d",
                           pose_ready, edge_count, CORE_RELEASE_EDGES));
        return;
      end
    end
    if (pose_valid !== 1'b1 || poses_accepted != taken) begin
      complain($sformatf("pose_valid %b with %0d poses taken before pose_ready rose", pose_valid, poses_accepted - taken));
    end
    @(posedge clk);
    #0.1;
    if (poses_accepted != taken + 1) begin
      complain("the pose offered through the core reset was not taken at the first edge with pose_ready high");
    end
  endtask

  // Core resets in slice 1 with reads outstanding and a request held on the address channel.
  // One reset sees the request accepted while it lasts. With two resets the request waits
  // until after the second, and the fabric holds the reads from before the first until then.
  task automatic core_resets_in_traffic(input int resets);
    logic [31:0] value;
    bit completed;
    int waited;
    step = "slice 1, before the core reset";
    wait (u_pixels.beats >= SLICE_BEATS + 600);
    if (resets > 1) begin
      u_axi.set_latency(SLOW_FABRIC_CYCLES, SLOW_FABRIC_CYCLES);
      repeat (200) @(posedge clk);
    end
    u_axi.hold_arready = 1'b1;
    repeat (2) @(posedge clk);
    waited = 0;
    while (!axi_arvalid && waited < 20000) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    @(posedge clk);
    #0.1;
    if (!axi_arvalid || u_axi.outstanding_bursts == 0) begin
      complain($sformatf("no read request offered with bursts outstanding (arvalid %b, %0d bursts)",
                         axi_arvalid, u_axi.outstanding_bursts));
    end
    $display("%0d core resets from cycle %0d with %0d bursts outstanding, request at %h offered", resets, cycle,
             u_axi.outstanding_bursts, axi_araddr);
    for (int r = 0; r < resets; r++) begin
      step = $sformatf("core reset %0d of %0d", r + 1, resets);
      core_reset_begin();
      repeat (10) @(posedge clk);
      if (resets == 1) begin
        u_axi.hold_arready = 1'b0;
      end
      repeat (20) @(posedge clk);
      u_pose.push(case_poses[0]);
      core_reset_end();

      // First reg_clk cycle after the release, and a pose offered through the reset
      step = "access after the core reset";
      fork
        pose_after_core_reset();
        begin
          u_regs.access(1'b1, FOCAL, 32'h123, value, completed);
          if (!completed) begin
            complain("the write in the first reg_clk cycle after the core reset did not complete");
          end
        end
      join
      expect_reg(FOCAL, 32'h123, "write in the first reg_clk cycle after the core reset");
      expect_reg(CTRL, reset_value(CTRL), "CTRL after the core reset");
      expect_reg(SLICES, 32'h0, "SLICES after the core reset");
      expect_reg(LINE, 32'h0, "LINE after the core reset");
      reg_write(FOCAL, image[FOCAL]);
    end
    u_axi.set_latency(150, 150);
    u_axi.hold_arready = 1'b0;
  endtask

  // One core reset, then two in a row; after the first the case again from frame start while
  // the stale beats drain. After the second the display runs on, and the block is enabled
  // again at line 701, so its first slice must wait for the next vertical blanking.
  task automatic test_reset_core();
    u_axi.set_latency(150, 150);
    start_pass(slice_count, slice_count);
    wait_slice(0);
    slice_checks(0);
    core_resets_in_traffic(1);
    start_pass(slice_count, slice_count);
    wait_slice(0);
    slice_checks(0);
    core_resets_in_traffic(2);

    step = "display to line 700";
    for (int line = last_line + 1; line <= 700; line++) begin
      repeat (FAST_LINE) @(negedge clk);
      line_toggle = ~line_toggle;
    end
    pre_lines = active_lines - 1 - 700;
    start_pass(slice_count, slice_count);
    step = "lines 701 to the end of the frame";
    wait (blanking);
    $display("core reset: enabled at line 701, blanking from cycle %0d, slice 0 due at cycle %0d", cycle, due_cycle[0]);
    run_slices(0);
    pre_lines = 4;
    if (u_axi.held_over_reset != 2) begin
      complain($sformatf("%0d of the 2 requests offered as a core reset came were accepted afterwards", u_axi.held_over_reset));
    end
    if (u_axi.stale_beats_after_reset == 0) begin
      complain("no beats of reads issued before a core reset were delivered after it");
    end
    $display("core resets: %0d stale beats delivered after them, %0d requests held over them",
             u_axi.stale_beats_after_reset, u_axi.held_over_reset);
  endtask

  // Register port reset in mid-access while slices run; the stream must not notice
  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] data;
    logic [31:0] ignored;
    bit completed;
    bit cut_completed;
    int written;
    start_pass(slice_count, slice_count);
    wait_slice(0);
    slice_checks(0);
    step = "register port resets";
    wait (u_pixels.slices_started >= 2);
    written = 0;
    held = image[L0_BASE_HI];
    for (int delay = 0; delay < 8; delay++) begin
      data = 32'h40 + delay;
      fork
        begin
          u_regs.access(1'b1, L0_BASE_HI, data, ignored, cut_completed);
        end
        begin
          wait (reg_req);
          repeat (delay) @(posedge reg_clk);
          #1.3;
          reg_rst_n = 1'b0;
        end
      join
      // A request raised while the port is in reset must be ignored
      if (delay == 0) begin
        @(posedge reg_clk);
        #0.1;
        u_regs.drive(1'b1, 1'b1, DISPLAY_CY, 32'h3AB);
        repeat (3) @(posedge reg_clk);
        #0.1;
        u_regs.drive(1'b0, 1'b0, 8'h0, 32'h0);
      end
      repeat (3) @(posedge reg_clk);
      #0.7;
      reg_rst_n = 1'b1;

      // First reg_clk cycle after the release
      u_regs.access(1'b0, L0_BASE_HI, 32'h0, value, completed);
      if (!completed) begin
        complain("the read in the first reg_clk cycle after the register port reset did not complete");
      end else if (cut_completed && value != data) begin
        complain($sformatf("L0_BASE_HI reads %h after an acknowledged write of %h", value, data));
      end else if (value != held && value != data) begin
        complain($sformatf("L0_BASE_HI reads %h after a write of %h cut by the register port reset, expected %h or %h",
                           value, data, held, data));
      end
      written += (value == data);
      held = value;
    end
    $display("register port resets: %0d of 8 cut writes had been made", written);
    expect_reg(DISPLAY_CY, image[DISPLAY_CY], "DISPLAY_CY after a request made during the register port reset");
    reg_write(L0_BASE_HI, image[L0_BASE_HI]);
    step = "slices";
    for (int k = 1; k < pass_slices; k++) begin
      wait_slice(k);
      slice_checks(k);
    end
    end_checks();
  endtask

  // Core reset while every unit is idle and gated, then the case again
  task automatic test_reset_gated();
    logic [31:0] value;
    bit completed;
    int idle_slices;
    idle_slices = slice_count > 2 ? 2 : 1;
    start_pass(idle_slices, idle_slices);
    for (int k = 0; k < idle_slices; k++) begin
      wait_slice(k);
      slice_checks(k);
    end
    step = "idle before the core reset";
    wait_axi_idle(300, 60000);
    repeat (300) @(posedge clk);
    step = "core reset while idle";
    core_reset_begin();
    fork
      begin
        // A read made during the core reset waits for its end
        u_regs.access(1'b0, SLICES, 32'h0, value, completed);
        if (!completed) begin
          complain("a read raised during the core reset did not complete");
        end else if (value != 0) begin
          complain($sformatf("SLICES reads %0d after the core reset, expected 0", value));
        end
      end
      begin
        repeat (30) @(posedge clk);
        core_reset_end();
      end
    join
    expect_reg(CTRL, reset_value(CTRL), "CTRL after the core reset");
    start_pass(slice_count, slice_count);
    run_slices(0);
  endtask

  // Both resets in test mode, where the synchronizers are bypassed: each pin acts two edges
  // earlier than through its synchronizer, the register port reset at the next reg_clk edge
  // and the core reset at the second clk edge
  task automatic test_mode_resets();
    logic [31:0] value;
    bit completed;
    step = "core reset in test mode";
    @(posedge clk);
    test_mode = 1'b1;
    core_reset_begin();
    for (int edge_count = 1; edge_count <= TEST_MODE_RESET_EDGES; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (pose_ready !== (edge_count < TEST_MODE_RESET_EDGES)) begin
        complain($sformatf("pose_ready %b after clk edge %0d of a core reset in test mode, expected it to fall at edge %0d",
                           pose_ready, edge_count, TEST_MODE_RESET_EDGES));
      end
    end
    repeat (7) @(posedge clk);
    core_reset_end();
    for (int edge_count = 1; edge_count <= TEST_MODE_RELEASE_EDGES; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (pose_ready !== (edge_count == TEST_MODE_RELEASE_EDGES)) begin
        complain($sformatf("pose_ready %b after clk edge %0d of the release in test mode, expected it to rise at edge %0d",
                           pose_ready, edge_count, TEST_MODE_RELEASE_EDGES));
      end
    end

    step = "register port reset in test mode";
    reg_read(CTRL, value);
    if (reg_rdata !== reset_value(CTRL)) begin
      complain($sformatf("reg_rdata %h after a read of CTRL, expected it held at %h", reg_rdata, reset_value(CTRL)));
    end
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #0.1;
    if (reg_rdata !== 32'h0) begin
      complain($sformatf("reg_rdata %h after the first reg_clk edge of a register port reset in test mode, expected 0",
                         reg_rdata));
    end
    repeat (3) @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b1;
    u_regs.access(1'b0, CTRL, 32'h0, value, completed);
    if (!completed || value != reset_value(CTRL)) begin
      complain($sformatf("the read in the first reg_clk cycle after the register port reset in test mode gave %h (completed %b)",
                         value, completed));
    end
    test_mode = 1'b0;
    expect_reg(SLICES, 32'h0, "SLICES after the resets in test mode");
  endtask

  // The register map, then a few slices with the pose and status rules
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] patterns [3];
    logic [7:0]  unlisted [12];
    int slices;

    step = "reset values";
    for (int a = 0; a < 256; a++) begin
      expect_reg(8'(a), reset_value(8'(a)), "reset value");
    end

    step = "read/write registers";
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int a = 0; a < 256; a++) begin
      mask = rw_mask(8'(a));
      if (mask != 0) begin
        for (int p = 0; p < 3; p++) begin
          reg_write(8'(a), patterns[p]);
          expect_reg(8'(a), patterns[p] & mask, "read back");
        end
        reg_write(8'(a), reset_value(8'(a)));
      end
    end

    step = "read-only and unlisted registers";
    unlisted = '{8'h09, 8'h0F, 8'h1E, 8'h1F, 8'h2E, 8'h2F, 8'h39, 8'h3F, 8'h40, 8'h80, 8'hC5, 8'hFF};
    for (int i = 0; i < 12; i++) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      expect_reg(unlisted[i], 32'h0, "unlisted address after a write");
    end
    for (int a = 8'h35; a <= 8'h38; a++) begin
      reg_write(8'(a), 32'hFFFF_FFFF);
    end
    reg_write(STATUS, 32'hFFFF_FFFF);
    for (int a = 0; a < 256; a++) begin
      expect_reg(8'(a), reset_value(8'(a)), "after writes to read-only and unlisted addresses");
    end

    // Slices: the newest pose accepted before the latch is used, later ones are not
    step = "slices";
    slices = slice_count > 3 ? 3 : slice_count;
    stamped_poses = 1'b1;
    skip_first_pose = case_poses[0][63:0] == 64'h0000_0000_0000_4000;
    start_pass(slices, 1);
    for (int k = 0; k < slices; k++) begin
      logic [63:0] time_stamp;
      if (k == 1) begin
        wait (u_pixels.slices_started >= 2);
        reg_read(STATUS, value);
        if (value[0] !== 1'b1) begin
          complain($sformatf("STATUS reads %h while slice 1 runs, expected BUSY", value));
        end
      end
      wait_slice(k);
      slice_checks(k);
      wait (poses_done > k + 1 || k + 1 == slices);
      time_stamp = (k == 0 && skip_first_pose) ? 64'h0 : pose_for(k, 2)[127:64];
      expect_reg(POSE_TIME_LO, time_stamp[31:0], $sformatf("POSE_TIME_LO after slice %0d", k));
      expect_reg(POSE_TIME_HI, time_stamp[63:32], $sformatf("POSE_TIME_HI after slice %0d", k));
      due_allowed = k + 2;
    end
    if (!skip_first_pose) begin
      $display("note: pose 0 of the case is not the identity, so the held pose after reset was not observed");
    end
    end_checks();

    step = "line count and counter clears";
    lines_on = 1'b0;
    repeat (50) @(posedge clk);
    expect_reg(LINE, 32'(last_line), "LINE after the slices");
    for (int a = 8'h30; a <= 8'h34; a++) begin
      reg_write(8'(a), 32'h0);
      expect_reg(8'(a), 32'h0, "counter after a write");
    end
    reg_write(CTRL, case_meta[6]);
    expect_reg(LINE, 32'h0, "LINE once disabled");

    // Layer commits, on the case whose layers change between its two frames
    stamped_poses = 1'b0;
    skip_first_pose = 1'b0;
    case_name = "commit";
    load_case();
    test_commit();
  endtask

  // The second frame's layer set is written while the first frame runs, with slice 1 starting
  // in the middle of the writes, and committed; the writes after the commit must not reach it
  task automatic test_commit();
    logic [31:0] committed [256];
    longint      first_write;
    longint      last_write;
    int          half;
    int          commit_index;
    if (update_count == 0 || frame_slices != 2 || slice_count != 4) begin
      complain($sformatf("case %s is no commit case (%0d updates, %0d slices a frame)", case_name, update_count, frame_slices));
      return;
    end
    for (int a = 0; a < 256; a++) begin
      committed[a] = image[a];
    end
    commit_index = -1;
    for (int i = 0; i < update_count; i++) begin
      if (commit_index < 0) begin
        committed[case_updates[i][39:32]] = case_updates[i][31:0];
      end
      if (case_updates[i][39:32] == COMMIT) begin
        commit_index = i;
      end
    end
    half = commit_index / 2;

    start_pass(slice_count, 1);
    wait_slice(0);
    slice_checks(0);
    expect_reg(COMMIT, 32'h0, "COMMIT while the first frame runs");
    step = "layer writes around the start of slice 1";
    first_write = cycle;
    for (int i = 0; i < update_count; i++) begin
      if (i == half) begin
        due_allowed = 2;
        wait (slices_made_due >= 2);
      end
      reg_write(case_updates[i][39:32], case_updates[i][31:0]);
      if (i == commit_index) begin
        last_write = cycle;
        expect_reg(COMMIT, 32'h1, "COMMIT after the commit write");
      end
    end
    if (slices_made_due < 2 || due_cycle[1] <= first_write || due_cycle[1] >= last_write) begin
      complain($sformatf("slice 1 did not become due while the layer set was written (cycles %0d to %0d)",
                         first_write, last_write));
    end
    $display("commit: layer writes from cycle %0d to %0d, slice 1 due at %0d", first_write, last_write, due_cycle[1]);

    // The AXI model takes the new buffers once the first frame's reads are done
    due_allowed = slice_count;
    step = "second frame start";
    wait (slices_made_due > 2);
    wait (cycle > due_cycle[2] + 4 * LATCH_SLACK);
    wait_axi_idle(20, 60000);
    for (int l = 0; l < 2; l++) begin
      logic [7:0] at;
      longint base;
      at = 8'h10 + 8'(16 * l);
      base = (longint'(committed[at + 1][7:0]) << 32) | longint'(committed[at] & 32'hFFFF_FFE0);
      u_axi.set_layer(l, base, longint'(committed[at + 2] & 32'h000F_FFE0), longint'(committed[at + 3][11:0]),
                      longint'(committed[at + 4][11:0]));
    end
    for (int k = 1; k < pass_slices; k++) begin
      wait_slice(k);
      slice_checks(k);
      if (k == 2) begin
        expect_reg(COMMIT, 32'h0, "COMMIT once the second frame has started");
      end
    end
    end_checks();
  endtask

  //--------------------------------------------------------------------------------------------
  // Scheduling runs. The display runs freely, and the bench works out from its lines, LEAD and
  // ACTIVE_LINES which slices become due: in order, once a frame, from slice 0 at each frame
  // start, when the line counter has reached 8s - LEAD and s is below ACTIVE_LINES / 8.

  // Replaces the value of one of the case's register writes
  task automatic set_case_register(input logic [7:0] address, input logic [31:0] value);
    bit found;
    found = 1'b0;
    for (int i = 0; i < write_count; i++) begin
      if (case_writes[i][39:32] == address) begin
        case_writes[i][31:0] = value;
        found = 1'b1;
      end
    end
    if (!found) begin
      complain($sformatf("case %s writes no register %h", case_name, address));
    end
    $display("case %s: register %h written with %0d in this test", case_name, address, value);
    image[address] = value;
    frame_gap = int'(image[FRAME_GAP][23:0]);
    active_lines = int'(image[ACTIVE_LINES][11:0]);
    lead = int'(image[LEAD][11:0]);
    frame_slices = active_lines / 8;
  endtask

  function automatic void panel_dues(input longint at);
    while (panel_frame >= 0 && panel_next < active_lines / 8 && 8 * panel_next - lead <= panel_line
           && slices_made_due < MAX_SLICES) begin
      due_cycle[slices_made_due] = at;
      slice_frame[slices_made_due] = panel_frame;
      slice_of_frame[slices_made_due] = panel_next;
      slices_made_due++;
      panel_next++;
    end
  endfunction

  task automatic panel_edge(input int line);
    line_toggle = ~line_toggle;
    edges++;
    panel_line = line;
    panel_dues(cycle);
  endtask

  // A LEAD or ACTIVE_LINES write in mid-frame. Its slices count as due from the start of the
  // access, the earliest the block can take it.
  task automatic panel_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    longint start;
    int due_before;
    wait (!u_regs.busy);
    start = cycle;
    due_before = slices_made_due;
    if (address == LEAD) begin
      lead = int'(data);
    end else begin
      active_lines = int'(data);
    end
    panel_dues(start);
    reg_write(address, data);
    $display("register %h written to %0d from cycle %0d to %0d, at %s; slices made due by it: %0d", address, data, start,
             cycle, panel_position(start), slices_made_due - due_before);
    // A slice made due while another runs is an overrun at once, long before the next line
    if (slices_made_due > due_before && u_pixels.slices_done < due_before) begin
      reg_read(STATUS, value);
      if (!value[1]) begin
        complain($sformatf("STATUS reads %h after the write made slice %0d due while slice %0d runs, expected OVERRUN",
                           value, slice_of_frame[due_before], slice_of_frame[due_before - 1]));
      end
    end
  endtask

  // Frame and line of the display at a cycle
  function automatic string panel_position(input longint at);
    int f;
    f = -1;
    for (int k = 0; k <= panel_frame && k < MAX_FRAMES; k++) begin
      if (frame_start_at[k] <= at) begin
        f = k;
      end
    end
    if (f < 0) begin
      return "before the first frame start";
    end
    if (at < line0_at[f]) begin
      return $sformatf("frame %0d before line 0", f);
    end
    return $sformatf("frame %0d line %0d", f, (at - line0_at[f]) / line_period);
  endfunction

  // The last lines of a frame in progress, then frames of lines[f] lines, each after a blanking
  // of the given cycles from the last edge before it, with one register write at write_line of
  // write_frame. Lines go on after the last frame until panel_on falls, so no frame start comes,
  // and stop when it falls earlier.
  task automatic show_frames(input int lines [$], input int blanking, input int write_frame, input int write_line,
                             input logic [7:0] write_address, input logic [31:0] write_data);
    longint last_edge;
    panel_on = 1'b1;
    panel_running = 1'b1;
    panel_done = 1'b0;
    panel_frame = -1;
    panel_line = -1;
    panel_next = 0;
    for (int k = 0; k < pre_lines; k++) begin
      repeat (line_period) @(negedge clk);
      panel_edge(-1);
    end
    for (int f = 0; f < lines.size() && f < MAX_FRAMES && panel_on; f++) begin
      // The block takes the frame start frame_gap + 2 cycles after the last edge
      last_edge = cycle;
      repeat (frame_gap + 2) @(negedge clk);
      panel_frame = f;
      panel_line = -1;
      panel_next = 0;
      frame_start_at[f] = cycle;
      line0_at[f] = last_edge + blanking;
      panel_dues(last_edge + frame_gap);
      repeat (blanking - frame_gap - 2) @(negedge clk);
      for (int l = 0; l < lines[f] && panel_on; l++) begin
        if (l > 0) begin
          repeat (line_period) @(negedge clk);
        end
        panel_edge(l);
        if (f == write_frame && l == write_line) begin
          fork
            panel_write(write_address, write_data);
          join_none
        end
      end
    end
    panel_end_at = cycle;
    panel_done = 1'b1;
    while (panel_on) begin
      repeat (line_period) @(negedge clk);
      if (panel_on) begin
        panel_edge(panel_line < 4095 ? panel_line + 1 : 4095);
      end
    end
    panel_running = 1'b0;
  endtask

  // The workload's slices in the given order against a free-running display: each slice's
  // start, its frame, the counters and the stream
  task automatic run_schedule(input int order [$], input int lines [$], input int blanking, input int write_frame,
                              input int write_line, input logic [7:0] write_address, input logic [31:0] write_data);
    logic [127:0] poses [MAX_SLICES];
    int           started [MAX_FRAMES];
    int           wanted [MAX_FRAMES];
    string        text;
    poses = case_poses;
    for (int k = 0; k < order.size(); k++) begin
      case_poses[k] = poses[order[k]];
    end
    u_pixels.arrange(order);
    program_pass(order.size(), order.size());
    step = "slices";
    fork
      show_frames(lines, blanking, write_frame, write_line, write_address, write_data);
    join_none

    for (int k = 0; k < pass_slices; k++) begin
      step = $sformatf("slice %0d", k);
      wait (u_pixels.slices_done > k || (panel_done && cycle > panel_end_at + SCHEDULE_WAIT));
      if (u_pixels.slices_done <= k) begin
        complain($sformatf("slice %0d of frame %0d (slice %0d of the stream) never came: %0d slices of %0d in %0d cycles",
                           slice_of_frame[k], slice_frame[k], k, u_pixels.slices_done, pass_slices, SCHEDULE_WAIT));
        break;
      end
      slice_checks(k);
      text = $sformatf("slice %0d of the stream, expected slice %0d of frame %0d", k, slice_of_frame[k], slice_frame[k]);
      if (latch_at[k] < 0) begin
        $display("%s: start not read", text);
      end else begin
        $display("%s: started at cycle %0d, %s", text, latch_at[k], panel_position(latch_at[k]));
        if (latch_at[k] < frame_start_at[slice_frame[k]]
            || (slice_frame[k] + 1 <= panel_frame && latch_at[k] >= frame_start_at[slice_frame[k] + 1])) begin
          complain($sformatf("%s started at %s", text, panel_position(latch_at[k])));
        end
      end
    end
    if (slices_made_due != pass_slices) begin
      complain($sformatf("the display made %0d slices due, the run expects %0d", slices_made_due, pass_slices));
    end
    end_checks();
    expect_reg(WINDOW_CLAMPS, 32'h0, "WINDOW_CLAMPS after the run");
    expect_reg(ROW_CLAMPS, 32'h0, "ROW_CLAMPS after the run");

    // Slices started in each frame
    for (int f = 0; f < MAX_FRAMES; f++) begin
      started[f] = 0;
      wanted[f] = 0;
    end
    for (int k = 0; k < pass_slices; k++) begin
      wanted[slice_frame[k]]++;
      for (int f = 0; f <= panel_frame; f++) begin
        if (latch_at[k] >= frame_start_at[f] && (f == panel_frame || latch_at[k] < frame_start_at[f + 1])) begin
          started[f]++;
        end
      end
    end
    for (int f = 0; f <= panel_frame; f++) begin
      $display("frame %0d: %0d slices started, expected %0d", f, started[f], wanted[f]);
      if (started[f] != wanted[f]) begin
        complain($sformatf("frame %0d: %0d slices started, expected %0d", f, started[f], wanted[f]));
      end
    end
    panel_on = 1'b0;
  endtask

  // Frames of two slices whose line 0 comes one cycle after the frame start: slice 0 is due at
  // the frame start and slice 1 at that edge, one cycle later
  task automatic test_sched_adjacent();
    set_case_register(FRAME_GAP, 32'd1100);
    set_case_register(ACTIVE_LINES, 32'd16);
    set_case_register(LEAD, 32'd8);
    line_period = 1000;
    run_schedule('{0, 1, 0, 1, 0, 1, 0, 1, 0, 1}, '{16, 16, 16, 16, 16}, frame_gap + 3, -1, 0, 8'h0, 32'h0);
  endtask

  // LEAD raised from 0 to 8 at line 3 of the first frame, after slice 1's line has passed
  task automatic test_sched_lead();
    set_case_register(FRAME_GAP, SHORT_FRAME_GAP);
    set_case_register(ACTIVE_LINES, 32'd32);
    set_case_register(LEAD, 32'd0);
    run_schedule('{0, 1, 2, 3, 0, 1, 2, 3}, '{32, 32}, frame_gap + 2 + 8 * line_period, 0, 3, LEAD, 32'd8);
  endtask

  // ACTIVE_LINES lowered from 32 to 16 at line 10 of the second frame, then frames of 16 lines
  task automatic test_sched_lines();
    set_case_register(FRAME_GAP, SHORT_FRAME_GAP);
    set_case_register(ACTIVE_LINES, 32'd32);
    run_schedule('{0, 1, 2, 3, 0, 1, 2, 0, 1, 0, 1}, '{32, 32, 16, 16}, frame_gap + 2 + 8 * line_period, 1, 10,
                 ACTIVE_LINES, 32'd16);
  endtask

  //--------------------------------------------------------------------------------------------
  // Resets close together

  // Reads outstanding and a request held on the address channel: ARREADY falls as a request is
  // accepted with enough beats outstanding, and the next request waits
  task automatic hold_request_in_traffic();
    int waited;
    int beats;
    step = "reads before the resets";
    waited = 0;
    while (!(axi_arvalid && u_axi.outstanding_beats[0] + u_axi.outstanding_beats[1] > NEAR_OUTSTANDING)
           && waited < 60000) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    beats = u_axi.outstanding_beats[0] + u_axi.outstanding_beats[1];
    if (beats <= NEAR_OUTSTANDING) begin
      complain($sformatf("never more than %0d read beats outstanding", NEAR_OUTSTANDING));
    end
    u_axi.hold_arready = 1'b1;
    waited = 0;
    while (!(axi_arvalid && !axi_arready) && waited < 20000) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (!axi_arvalid || u_axi.outstanding_bursts == 0) begin
      complain($sformatf("no read request offered with reads outstanding (arvalid %b, %0d bursts)", axi_arvalid,
                         u_axi.outstanding_bursts));
    end
    $display("resets from cycle %0d: ARREADY held low with %0d beats outstanding, request at %h offered with %0d",
             cycle, beats, axi_araddr, u_axi.outstanding_beats[0] + u_axi.outstanding_beats[1]);
  endtask

  // A core reset of four cycles, then a register port reset of four reg_clk cycles that falls
  // the given clk cycles and fraction of a reg_clk period after rst_n rises; the pins are never
  // low together, so this is no power-up
  task automatic core_then_port_reset(input int after, input real offset_ns);
    int held;
    int stale;
    string round;
    held = u_axi.held_over_reset;
    stale = u_axi.stale_beats_after_reset;
    u_axi.set_latency(10, 40);
    start_pass(slice_count, slice_count);
    hold_request_in_traffic();
    round = $sformatf("core reset, register port reset %0d cycles and %0.2f ns after it", after, offset_ns);
    step = round;
    $display("%s", round);
    core_reset_begin();
    repeat (4) @(posedge clk);
    core_reset_end();
    repeat (after) @(posedge clk);
    #(offset_ns);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    u_axi.hold_arready = 1'b0;
    repeat (40) @(posedge clk);
    if (u_axi.held_over_reset != held + 1) begin
      complain("the read request offered as the core reset came was not accepted after it");
    end
    expect_reg(CTRL, reset_value(CTRL), "CTRL after the core reset");
    expect_reg(SLICES, 32'h0, "SLICES after the core reset");
    step = "case after the resets";
    start_pass(slice_count, slice_count);
    run_slices(0);
    if (u_axi.stale_beats_after_reset == stale) begin
      complain("no beats of reads issued before the core reset were delivered after it");
    end
    $display("%s: %0d stale beats delivered after it", round, u_axi.stale_beats_after_reset - stale);
  endtask

  // Both pins low together in mid-traffic, then released one after the other
  task automatic power_up_in_traffic(input bit port_first, input int gap);
    string first_pin;
    string second_pin;
    first_pin = "rst_n";
    second_pin = "reg_rst_n";
    if (port_first) begin
      first_pin = "reg_rst_n";
      second_pin = "rst_n";
    end
    u_axi.set_latency(10, 40);
    start_pass(slice_count, slice_count);
    hold_request_in_traffic();
    step = $sformatf("power-up in traffic, %s released %0d cycles before %s", first_pin, gap, second_pin);
    $display("%s", step);
    core_reset_begin();
    reg_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    u_axi.hold_arready = 1'b0;
    if (port_first) begin
      #0.31;
      reg_rst_n = 1'b1;
      repeat (gap) @(posedge clk);
      core_reset_end();
    end else begin
      core_reset_end();
      repeat (gap) @(posedge clk);
      #0.31;
      reg_rst_n = 1'b1;
    end
    repeat (40) @(posedge clk);
    expect_reg(CTRL, reset_value(CTRL), "CTRL after the power-up");
    expect_reg(SLICES, 32'h0, "SLICES after the power-up");
    step = "case after the power-up";
    start_pass(slice_count, slice_count);
    run_slices(0);
  endtask

  // A register port reset shortly after a core reset must not act as a power-up: the request
  // held over the core reset, the epoch and the beats owed are kept. Then the same 60 cycles
  // after the core reset, and power-ups in traffic in both release orders.
  // One round of the first kind is made by default. The port reset reaches the core's cold
  // start through a clk synchronizer, so where it falls in the reg_clk period moves it by a few
  // cycles, all within the stretched core reset. +near=N makes N rounds at offsets spread over
  // the period.
  task automatic test_reset_near();
    int rounds;
    real offset;
    if (!$value$plusargs("near=%d", rounds)) begin
      rounds = 1;
    end
    set_case_register(FRAME_GAP, SHORT_FRAME_GAP);
    u_axi.set_traffic(100, 0, 32'(seed) * 32'h9E37_79B9);
    for (int r = 0; r < rounds; r++) begin
      offset = (real'(r) + 0.37 * real'(seed)) / real'(rounds);
      offset = 5.0 * (offset - $floor(offset));
      core_then_port_reset(6, offset);
    end
    core_then_port_reset(60, 5.0 * (0.61 * real'(seed) - $floor(0.61 * real'(seed))));
    power_up_in_traffic(1'b1, 3 + seed % 8);
    power_up_in_traffic(1'b0, 3 + (seed + 4) % 8);
  endtask

  //--------------------------------------------------------------------------------------------
  // Tests

  function automatic string default_case(input string name);
    case (name)
      "aniso", "roll10", "roll15", "lastrows", "limits", "overrun", "tall", "yaw_step": return name;
      // Its first pose is the identity, so the pose held after reset can be seen
      "regs": return "aniso";
      default: return "workload";
    endcase
  endfunction

  function automatic void split_tests(input string text);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        run_tests.push_back(i > from ? text.substr(from, i - 1) : "");
        from = i + 1;
      end
    end
  endfunction

  // A later test of a run starts as it would in a run of its own: the display stopped, the bench
  // models back at their first settings and both reset pins low together
  task automatic power_up_again();
    step = "power-up for the next test";
    pass_id++;
    lines_on = 1'b0;
    lines_hold = 1'b0;
    panel_on = 1'b0;
    wait (!panel_running);
    panel_done = 1'b0;
    panel_frame = -1;
    panel_line = -1;
    panel_next = 0;
    panel_end_at = 0;
    for (int k = 0; k < MAX_SLICES; k++) begin
      slice_frame[k] = 0;
      slice_of_frame[k] = 0;
    end
    u_pose.flush();
    u_pixels.checking = 1'b0;
    stamped_poses = 1'b0;
    skip_first_pose = 1'b0;
    gates_quiet = 1'b0;
    test_mode = 1'b0;
    pre_lines = 4;
    @(negedge clk);
    power_up();
    u_axi.defaults();
    u_pixels.defaults();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": begin
        u_axi.set_latency(80, 80);
        test_stream(1'b1, 1'b1);
      end
      "roll15": begin
        test_stream(1'b0, 1'b0);
      end
      // Then the rows of two window origins in one quad at a window's upper edge
      "lastrows": begin
        test_stream(1'b0, 1'b0);
        next_case("window_edge");
        test_stream(1'b0, 1'b0);
      end
      // Footprints that lengthen to the right, then to the left, so every tap count meets
      // the middle and the outer strips
      "aniso": begin
        test_stream(1'b0, 1'b0);
        next_case("aniso_mirrored");
        test_stream(1'b0, 1'b0);
      end
      "stalls": begin
        u_axi.set_latency(10, 120);
        u_axi.set_traffic(75, 10, 32'(seed) * 32'h9E37_79B9);
        u_pixels.set_backpressure(70, 8, 32'(seed) * 32'h85EB_CA6B);
        fork
          hold_pixels();
        join_none
        test_stream(1'b0, 1'b0);
      end
      "roll10": begin
        u_axi.set_latency(200, 200);
        test_stream(1'b0, 1'b1);
      end
      "limits": begin
        if (case_meta[8] == 0 || case_meta[5] == 0) begin
          complain("the limits case injects no AXI error");
        end
        test_stream(1'b0, 1'b0);
        status_clear_checks(2, AXI_ERRORS, "AXI_ERROR");
        // The horizon between the two grid rows of a slice
        next_case("horizon");
        test_stream(1'b0, 1'b0);
      end
      "overrun": begin
        test_stream(1'b0, 1'b0);
        status_clear_checks(1, OVERRUNS, "OVERRUN");
        next_case("boundary");
        test_boundary();
      end
      // Slices 256 and 257 of a 2,064-row frame, then a 1,024-row frame, each with slice 0 of
      // the frame after it
      "tall": begin
        test_stream(1'b0, 1'b0);
        next_case("rows1024");
        test_stream(1'b0, 1'b0);
      end
      "yaw_step": begin
        u_axi.set_latency(150, 150);
        test_stream(1'b0, 1'b0);
      end
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_gated": begin
        test_reset_gated();
        test_mode_resets();
      end
      "regs": test_regs();
      "sched_adjacent": test_sched_adjacent();
      "sched_lead": test_sched_lead();
      "sched_lines": test_sched_lines();
      "reset_near": test_reset_near();
      default: complain($sformatf("unknown test %s", name));
    endcase

    if (name == "roll15") begin
      logic [31:0] value;
      reg_read(ROW_CLAMPS, value);
      $display("roll15: ROW_CLAMPS %0d", value);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Main sequence

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    line_toggle = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    errors = 0;
    errors_from = 0;
    test_index = 0;
    prints = 0;
    powered = 1'b0;
    axi_checks = 1'b0;
    lines_on = 1'b0;
    lines_hold = 1'b0;
    panel_on = 1'b0;
    panel_done = 1'b0;
    panel_running = 1'b0;
    panel_frame = -1;
    panel_line = -1;
    panel_next = 0;
    panel_end_at = 0;
    edges = 0;
    pass_id = 0;
    pass_slices = 0;
    due_allowed = 0;
    poses_done = 0;
    slices_made_due = 0;
    next_frame_slice = 0;
    pass_start_cycle = 0;
    stamped_poses = 1'b0;
    skip_first_pose = 1'b0;
    gates_quiet = 1'b0;
    gates_from = 0;
    last_transfer = 0;
    axi_error_base = 0;
    frame_gap = 458170;
    update_count = 0;
    display_line = 0;
    last_line = 0;
    blanking = 1'b0;
    frame_on = 1'b0;
    pre_lines = 4;
    pre_left = 0;
    active_lines = 1920;
    lead = 8;
    frame_slices = 240;
    line_period = 1000;
    for (int k = 0; k < MAX_SLICES; k++) begin
      due_cycle[k] = 0;
      measured[k] = 0;
    end
    step = "setup";

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    split_tests(test_name);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("slices=%d", slice_limit)) begin
      slice_limit = 0;
    end
    if (!$value$plusargs("case=%s", forced_case)) begin
      forced_case = "";
    end
    test_errors = {};
    foreach (run_tests[i]) begin
      test_errors.push_back(0);
    end

    for (int i = 0; i < run_tests.size(); i++) begin
      test_index = i;
      test_name = run_tests[i];
      if (i > 0) begin
        test_errors[i - 1] = total_errors() - errors_from;
        power_up_again();
      end
      errors_from = total_errors();
      prints = 0;
      step = "setup";
      case_name = forced_case != "" ? forced_case : default_case(test_name);
      $display("test %s, case %s, clk period %0.3f ns, seed %0d", test_name, case_name, period_ns, seed);
      load_case();
      if (i == 0) begin
        step = "power-up reset";
        power_up();
      end
      run_test(test_name);
    end
    finish_run();
  end

endmodule
