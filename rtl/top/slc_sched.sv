// Slice scheduler
//
// Both edges of the synchronized scanline toggle count as lines. The toggle stops in vertical
// blanking, so FRAME_GAP cycles without an edge mark a frame start, and the first edge after it
// is line 0. No slice becomes due after a reset or enable until such a frame start has been seen.
// Each frame start begins the slices again at 0. A slice becomes due once the line counter has
// reached its first row less the lead, so at the frame start when that line would fall before
// line 0, and slices from the frame's count on never do. Due slices start in order, one at a time,
// so a slice that becomes due while its predecessor runs is counted as an overrun and starts when
// the predecessor ends. A start latches the shadows, waits at slice 0 until the prefetcher is idle and restarts
// the frame, runs the transform and the grid, releases the walkers and ends when the last beat of
// the slice is accepted. Counters and indices that hold between their updates run on clock
// gates, which the reset also enables. The states and pulses of the next cycle also go out, so
// that the root clock gates' enable registers open in the cycle in which a state begins.
module slc_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        line_toggle,

  input  logic        enable,
  input  logic [23:0] frame_gap,
  input  logic [8:0]  slices_per_frame,
  input  logic [11:0] lead,

  input  logic        prefetch_idle,
  input  logic        grid_done,
  input  logic        slice_end,

  output logic        latch,
  output logic        frame_latch,
  output logic        frame_hold,
  output logic        frame_start,
  output logic        xform_start,
  output logic        slice_go,
  output logic [8:0]  slice_index,
  output logic        slice_first,
  output logic        running,
  output logic        walking,
  output logic        running_next,
  output logic        walking_next,
  output logic        math_next,
  output logic        frame_start_next,
  output logic        slice_go_next,

  output logic        overrun,
  output logic        slice_done,
  output logic [11:0] line,
  output logic [31:0] last_slice_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    FRAME_WAIT,
    MATH,
    WALK
  } state_t;

  state_t      state;

  logic        toggle_sync;
  logic        toggle_previous;
  logic        toggle_edge;
  logic        armed;
  logic [24:0] gap_left;
  logic        marker;
  logic        found;
  logic        first_line;
  logic [11:0] line_next;

  logic [8:0]  due_index;
  logic [8:0]  due_index_next;
  logic [8:0]  start_index;
  logic [8:0]  start_index_next;
  logic [12:0] target;
  logic        reached;
  logic        due;
  logic        due_previous;
  logic [8:0]  pending;
  logic        start;
  logic [31:0] cycle_count;

  // Gated clocks
  logic        gap_clk;
  logic        line_clk;
  logic        due_clk;
  logic        start_clk;
  logic        pending_clk;
  logic        index_clk;
  logic        cycles_clk;
  logic        count_clk;

  // Core reset registered again next to the unit
  logic        local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Scanline toggle, both edges
  slc_sync u_toggle_sync (
    .clk     (clk),
    .d       (line_toggle),
    .q       (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_previous <= toggle_sync;
  end

  assign toggle_edge = toggle_sync != toggle_previous;

  // Vertical blanking: the gap count restarts at every edge, and the frame start comes when it
  // passes 0, which its bit 24 shows without a compare. Only an edge arms it, so a gap that
  // begins with the reset or the enable is no frame start.
  slc_icg u_gap_gate (
    .clk         (clk),
    .enable      (!local_rst_n || !enable || toggle_edge || armed),
    .test_enable (scan_en),
    .gated_clk   (gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    if (!local_rst_n || !enable) begin
      armed <= 1'b0;
      gap_left <= 25'd0;
    end else if (toggle_edge) begin
      armed <= 1'b1;
      gap_left <= {1'b0, frame_gap};
    end else if (gap_left[24]) begin
      armed <= 1'b0;
    end else begin
      gap_left <= gap_left - 25'd1;
    end
  end

  assign marker = armed && gap_left[24] && !toggle_edge;

  // Line counter: 0 at the first edge after a frame start, held at 0 until one has been seen
  assign line_next = first_line ? 12'd0 : line + {11'd0, line != 12'hFFF};

  slc_icg u_line_gate (
    .clk         (clk),
    .enable      (!local_rst_n || !enable || marker || toggle_edge),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!local_rst_n || !enable) begin
      found <= 1'b0;
      first_line <= 1'b0;
      line <= 12'd0;
    end else if (marker) begin
      found <= 1'b1;
      first_line <= 1'b1;
    end else if (toggle_edge) begin
      first_line <= 1'b0;
      if (found)
        line <= line_next;
    end
  end

  // Line at which the next slice becomes due, 8s - LEAD, negative before line 0. The line is
  // compared as reached rather than equal, so a due that waits a cycle behind another one, or
  // a line that a LEAD write has already passed, is not lost.
  assign target = {1'b0, due_index, 3'd0} - {1'b0, lead};
  assign reached = target[12] || (!first_line && line >= target[11:0]);

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      due_previous <= 1'b0;
    else
      due_previous <= due;
  end

  assign due = found && !marker && !due_previous && due_index < slices_per_frame && reached;

  // A waiting slice starts as the previous one ends. A frame start restarts both indices and
  // drops the previous frame's slices that have not started.
  assign start = pending != 9'd0 && !marker && (state == IDLE || (state == WALK && slice_end));
  assign due_index_next = due_index + 9'd1;
  assign start_index_next = start_index + 9'd1;

  slc_icg u_due_gate (
    .clk         (clk),
    .enable      (!local_rst_n || !enable || marker || due),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  always_ff @(posedge due_clk) begin
    if (!local_rst_n || !enable || marker)
      due_index <= 9'd0;
    else
      due_index <= due_index_next;
  end

  slc_icg u_start_gate (
    .clk         (clk),
    .enable      (!local_rst_n || !enable || marker || start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!local_rst_n || !enable || marker)
      start_index <= 9'd0;
    else
      start_index <= start_index_next;
  end

  // Pending slices count up on a due slice and down on a start, and hold when both come
  slc_icg u_pending_gate (
    .clk         (clk),
    .enable      (!local_rst_n || !enable || marker || (due && !start && pending != 9'h1FF) || (start && !due)),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!local_rst_n || !enable || marker)
      pending <= 9'd0;
    else if (start)
      pending <= pending - 9'd1;
    else
      pending <= pending + 9'd1;
  end

  // Slice sequence
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state <= IDLE;
      latch <= 1'b0;
      frame_latch <= 1'b0;
      frame_hold <= 1'b0;
      frame_start <= 1'b0;
      xform_start <= 1'b0;
      slice_go <= 1'b0;
      slice_done <= 1'b0;
    end else begin
      latch <= 1'b0;
      frame_latch <= 1'b0;
      frame_start <= 1'b0;
      xform_start <= 1'b0;
      slice_go <= 1'b0;
      slice_done <= 1'b0;

      if (start) begin
        latch <= 1'b1;
        if (start_index == 9'd0) begin
          frame_latch <= 1'b1;
          frame_hold <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (start && start_index == 9'd0)
            state <= FRAME_WAIT;
          else if (start)
            state <= START;
        end
        START: begin
          xform_start <= 1'b1;
          state <= MATH;
        end
        FRAME_WAIT: begin
          if (prefetch_idle) begin
            frame_hold <= 1'b0;
            frame_start <= 1'b1;
            xform_start <= 1'b1;
            state <= MATH;
          end
        end
        MATH: begin
          if (grid_done) begin
            slice_go <= 1'b1;
            state <= WALK;
          end
        end
        WALK: begin
          if (slice_end) begin
            slice_done <= 1'b1;
            if (start && start_index == 9'd0)
              state <= FRAME_WAIT;
            else if (start)
              state <= START;
            else
              state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Index of the running slice
  slc_icg u_index_gate (
    .clk         (clk),
    .enable      (!local_rst_n || start),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!local_rst_n) begin
      slice_index <= 9'd0;
      slice_first <= 1'b0;
    end else begin
      slice_index <= start_index;
      slice_first <= start_index == 9'd0;
    end
  end

  // Cycles from the latch; the end pulse comes one cycle after the accepted beat
  slc_icg u_count_gate (
    .clk         (clk),
    .enable      (!local_rst_n || latch || (state != IDLE && cycle_count != 32'hFFFF_FFFF)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!local_rst_n || latch)
      cycle_count <= 32'd0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  slc_icg u_cycles_gate (
    .clk         (clk),
    .enable      (!local_rst_n || (state == WALK && slice_end)),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (!local_rst_n)
      last_slice_cycles <= 32'd0;
    else
      last_slice_cycles <= cycle_count;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      overrun <= 1'b0;
    else
      overrun <= due && (state != IDLE || pending != 9'd0);
  end

  assign running = state != IDLE;
  assign walking = state == WALK;

  // Next cycle's states and pulses, as the slice sequence above sets them
  assign frame_start_next = state == FRAME_WAIT && prefetch_idle;
  assign slice_go_next = state == MATH && grid_done;
  assign running_next = start || (state != IDLE && !(state == WALK && slice_end));
  assign walking_next = slice_go_next || (state == WALK && !slice_end);
  assign math_next = state == START || frame_start_next || (state == MATH && !grid_done);

endmodule
