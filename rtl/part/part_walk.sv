// Output row walker
//
// After slice_go the walker takes output rows 0 to 7 in turn. A row start steps the grid tables
// to the row while it scans the v levels for the row range, waits until no tap is left in the
// front or the fetch, clamps each layer's range to the resident rows, releases the rows below it
// and waits for the rows it needs. The row is then walked in columns, layer 0 then layer 1 for
// each pixel, with no more pixels between issue and the lane's pop than the lane holds.
module part_walk (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             slice_go,
  input  logic             slice_half,
  input  logic             cfg_layer1_en,
  input  logic [11:0]      cfg_height0,
  input  logic [11:0]      cfg_height1,

  // Grid table control and the row step's v levels, indexed by layer
  output logic [1:0]       grid_rotate,
  output logic             grid_row_step,
  output logic             grid_row_first,
  output logic             grid_row_half,
  input  logic [1:0][23:0] scan_v_level,
  input  logic [1:0]       scan_ok,

  input  logic [10:0]      ring_base0,
  input  logic [10:0]      ring_base1,
  input  logic [11:0]      ring_filled0,
  input  logic [11:0]      ring_filled1,
  input  logic             ring_known0,
  input  logic             ring_known1,
  input  logic             reads_pending,
  input  logic             lane_pop,

  input  logic             advance,
  input  logic             grid_busy,
  input  logic             interp_busy,
  input  logic             aniso_busy,

  // Samples to the interpolator
  output logic             sample_valid,
  output logic             sample_layer,
  output logic [3:0]       sample_fx,

  output logic [10:0]      range_qmin0,
  output logic [10:0]      range_qmax0,
  output logic [10:0]      range_qmin1,
  output logic [10:0]      range_qmax1,

  output logic             release_valid,
  output logic             release_layer,
  output logic             clamp_row,
  output logic             front_busy
);

  typedef enum logic [3:0] {
    IDLE,
    ALIGN,
    STEP,
    DRAIN_FRONT,
    DRAIN_FETCH,
    LIMIT,
    KNOWN,
    BASE,
    SPAN,
    RELEASE,
    RESIDENT,
    WALK
  } state_t;

  // Pixels the lane holds, so at most this many are issued and not yet popped
  localparam int LANE_DEPTH = 32;

  state_t      state;

  // Input registers
  logic        go;
  logic        half_input;
  logic        layer1_input;
  logic [11:0] height [2];

  // Slice
  logic       half;
  logic       layer1_enable;
  logic [2:0] row;
  logic [3:0] step_index;
  logic [7:0] walk_column;
  logic       walk_layer;
  logic [$clog2(LANE_DEPTH + 1) - 1:0] outstanding;

  // Row start, per layer
  logic [10:0] base [2];
  logic [11:0] filled [2];
  logic [1:0]  known;
  logic [1:0]  need;
  logic [10:0] range_min [2];
  logic [10:0] range_max [2];
  logic [1:0]  base_clamp;
  logic [1:0]  span_clamp;
  logic [1:0]  clamp_pending;
  logic [10:0] release_count [2];

  // Range scan over the row step, kept as vint >>> 12 since the floor keeps the order
  logic               scan_valid;
  logic [1:0]         scan_point_ok;
  logic signed [11:0] scan_row [2];
  logic [1:0]         scan_any;
  logic signed [11:0] scan_min [2];
  logic signed [11:0] scan_max [2];

  logic step_start;
  logic issue;
  logic pixel_issue;
  logic row_end;
  logic front_empty;
  logic known_ready;
  logic resident;

  assign base[0] = ring_base0;
  assign base[1] = ring_base1;
  assign filled[0] = ring_filled0;
  assign filled[1] = ring_filled1;
  assign known = {ring_known1, ring_known0};

  assign range_qmin0 = range_min[0];
  assign range_qmax0 = range_max[0];
  assign range_qmin1 = range_min[1];
  assign range_qmax1 = range_max[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      go <= 1'b0;
    else
      go <= slice_go;
  end

  always_ff @(posedge clk) begin
    half_input <= slice_half;
    layer1_input <= cfg_layer1_en;
    height[0] <= cfg_height0;
    height[1] <= cfg_height1;
  end

  // Row start conditions
  assign front_empty = !sample_valid && !interp_busy && !aniso_busy;
  assign known_ready = (!need[0] || known[0]) && (!need[1] || known[1]);
  assign resident = (!need[0] || filled[0] > 12'(range_max[0]) + 12'd1)
                 && (!need[1] || filled[1] > 12'(range_max[1]) + 12'd1);

  // Column walk
  assign issue = state == WALK && (walk_layer || outstanding < $bits(outstanding)'(LANE_DEPTH));
  assign pixel_issue = advance && issue && !walk_layer;
  assign row_end = walk_column == 8'd239 && (walk_layer || !layer1_enable);

  assign step_start = (state == IDLE && go) || (state == ALIGN && !sample_valid);

  // A layer's tables turn once per cell, when its sample at fx = 15 reads them for the last
  // time. After a row they are one point short of a full turn, which the align state makes up.
  for (genvar layer = 0; layer < 2; layer++) begin : g_rotate
    assign grid_rotate[layer] = (advance && sample_valid && sample_layer == layer && sample_fx == 4'd15)
                             || (state == ALIGN && !sample_valid && (layer == 0 || layer1_enable));
  end

  // A grid write still in flight would meet a rotation, so the row step waits for it
  assign grid_row_step = state == STEP && !grid_busy;
  assign grid_row_first = row == 3'd0;
  assign grid_row_half = half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sample_valid <= 1'b0;
      release_valid <= 1'b0;
      release_layer <= 1'b0;
      clamp_pending <= 2'b00;
      clamp_row <= 1'b0;
      outstanding <= '0;
    end else begin
      release_valid <= 1'b0;

      unique case (state)
        IDLE: begin
          if (go)
            state <= STEP;
        end

        ALIGN: begin
          if (!sample_valid)
            state <= STEP;
        end

        STEP: begin
          if (grid_row_step && step_index == 4'd15)
            state <= DRAIN_FRONT;
        end

        DRAIN_FRONT: begin
          if (front_empty)
            state <= DRAIN_FETCH;
        end

        // The scan's last point has been accumulated by now
        DRAIN_FETCH: begin
          if (!reads_pending)
            state <= LIMIT;
        end

        LIMIT: begin
          state <= KNOWN;
        end

        KNOWN: begin
          if (known_ready)
            state <= BASE;
        end

        BASE: begin
          state <= SPAN;
        end

        SPAN: begin
          state <= RELEASE;
          clamp_pending <= base_clamp | span_clamp;
        end

        // Lowest rows first, layer 0 before layer 1
        RELEASE: begin
          if (release_count[0] != 11'd0 || release_count[1] != 11'd0) begin
            release_valid <= 1'b1;
            release_layer <= release_count[0] == 11'd0;
          end else begin
            state <= RESIDENT;
          end
        end

        RESIDENT: begin
          if (resident)
            state <= WALK;
        end

        WALK: begin
          if (advance && issue && row_end) begin
            if (row == 3'd7)
              state <= IDLE;
            else
              state <= ALIGN;
          end
        end
      endcase

      if (advance)
        sample_valid <= issue;

      outstanding <= outstanding + $bits(outstanding)'(pixel_issue) - $bits(outstanding)'(lane_pop);

      // One pulse per clamped layer, layer 0 first
      clamp_row <= clamp_pending != 2'b00;
      if (state != SPAN) begin
        if (clamp_pending[0])
          clamp_pending[0] <= 1'b0;
        else
          clamp_pending[1] <= 1'b0;
      end
    end
  end

  // Slice and walk position
  always_ff @(posedge clk) begin
    if (state == IDLE && go) begin
      half <= half_input;
      layer1_enable <= layer1_input;
      row <= 3'd0;
    end

    if (step_start)
      step_index <= 4'd0;
    else if (grid_row_step)
      step_index <= step_index + 4'd1;

    if (state == RESIDENT) begin
      walk_column <= 8'd0;
      walk_layer <= 1'b0;
    end

    if (advance && issue) begin
      if (!walk_layer && layer1_enable) begin
        walk_layer <= 1'b1;
      end else begin
        walk_layer <= 1'b0;
        walk_column <= walk_column + 8'd1;
      end

      if (row_end)
        row <= row + 3'd1;
    end

    if (advance) begin
      sample_layer <= walk_layer;
      sample_fx <= walk_column[3:0];
    end

    if (state == RELEASE) begin
      if (release_count[0] != 11'd0)
        release_count[0] <= release_count[0] - 11'd1;
      else if (release_count[1] != 11'd0)
        release_count[1] <= release_count[1] - 11'd1;
    end
  end

  // Range scan
  always_ff @(posedge clk) begin
    if (!rst_n)
      scan_valid <= 1'b0;
    else
      scan_valid <= grid_row_step;
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    logic [10:0] row_limit;
    logic        scan_need;
    logic [10:0] range_span;

    always_ff @(posedge clk) begin
      scan_row[layer] <= scan_v_level[layer][23:12];
      scan_point_ok[layer] <= scan_ok[layer];

      if (step_start) begin
        scan_any[layer] <= 1'b0;
      end else if (scan_valid && scan_point_ok[layer]) begin
        scan_any[layer] <= 1'b1;

        if (!scan_any[layer] || scan_row[layer] < scan_min[layer])
          scan_min[layer] <= scan_row[layer];

        if (!scan_any[layer] || scan_row[layer] > scan_max[layer])
          scan_max[layer] <= scan_row[layer];
      end
    end

    // Range per layer: clamp to the image, then to the base and to eight rows
    assign row_limit = 11'(height[layer] - 12'd2);
    assign scan_need = scan_any[layer] && (layer == 0 || layer1_enable);
    assign range_span = range_max[layer] - range_min[layer];

    always_ff @(posedge clk) begin
      case (state)
        LIMIT: begin
          need[layer] <= scan_need;

          if (scan_need) begin
            if (scan_min[layer] < 0)
              range_min[layer] <= 11'd0;
            else if (scan_min[layer] > $signed({1'b0, row_limit}))
              range_min[layer] <= row_limit;
            else
              range_min[layer] <= 11'(scan_min[layer]);

            if (scan_max[layer] < 0)
              range_max[layer] <= 11'd0;
            else if (scan_max[layer] > $signed({1'b0, row_limit}))
              range_max[layer] <= row_limit;
            else
              range_max[layer] <= 11'(scan_max[layer]);
          end
        end

        BASE: begin
          base_clamp[layer] <= need[layer] && range_min[layer] < base[layer];

          if (need[layer] && range_min[layer] < base[layer]) begin
            range_min[layer] <= base[layer];

            if (range_max[layer] < base[layer])
              range_max[layer] <= base[layer];
          end
        end

        SPAN: begin
          if (need[layer] && range_span > 11'd6)
            range_max[layer] <= range_min[layer] + 11'd6;

          if (need[layer])
            release_count[layer] <= range_min[layer] - base[layer];
          else
            release_count[layer] <= 11'd0;
        end

        default: begin
        end
      endcase
    end

    assign span_clamp[layer] = need[layer] && range_span > 11'd6;
  end

  assign front_busy = state != IDLE || go || sample_valid || grid_busy || interp_busy || aniso_busy;

endmodule
