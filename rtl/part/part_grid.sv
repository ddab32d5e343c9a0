// Warp grid points of the strip
//
// Each layer keeps its 16 points (i = 15 * strip_id + j) in tables that rotate, so readers
// take fixed positions and need no read multiplexer. A row step rotates every table once and
// rewrites each point for the next output row as level = a0 * (16 - fy) + a1 * fy and
// slope = a1 - a0, and the walk rotates a layer once per cell, so positions 0 and 1 hold
// points j and j + 1 of cell j. Each rotation also registers the differences of the points
// that move to positions 0 and 1, and each table has its own clock gate.
module part_grid (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       strip_id,

  input  logic             grid_valid,
  input  logic             grid_layer,
  input  logic             grid_row,
  input  logic [6:0]       grid_index,
  input  logic [19:0]      grid_u,
  input  logic [19:0]      grid_v,
  input  logic             grid_ok,

  // Rotation by one point: per layer for the walk, or a row step of every table
  input  logic [1:0]       rotate,
  input  logic             row_step,
  input  logic             row_first,
  input  logic             row_half,

  // Cell j of each layer, indexed by layer: point j, and point j + 1 minus point j
  output logic [1:0][23:0] cell_u_level,
  output logic [1:0][20:0] cell_u_slope,
  output logic [1:0][24:0] cell_u_across,
  output logic [1:0][21:0] cell_u_cross,
  output logic [1:0][23:0] cell_v_level,
  output logic [1:0][20:0] cell_v_slope,
  output logic [1:0][24:0] cell_v_across,
  output logic [1:0][21:0] cell_v_cross,
  output logic [1:0]       cell_ok,

  // New v level and ok of the point at position 0 during a row step, indexed by layer
  output logic [1:0][23:0] scan_v_level,
  output logic [1:0]       scan_ok,

  output logic             grid_busy
);

  // Input register
  logic        input_valid;
  logic        input_layer;
  logic        input_row;
  logic [6:0]  input_index;
  logic [19:0] input_u;
  logic [19:0] input_v;
  logic        input_ok;
  logic [6:0]  strip_base;

  // Write register
  logic        write_valid;
  logic        write_layer;
  logic        write_row;
  logic [19:0] write_u;
  logic [19:0] write_v;
  logic        write_ok;

  logic [6:0] local_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      input_valid <= grid_valid;
      write_valid <= input_valid && local_index < 7'd16;
    end
  end

  always_ff @(posedge clk) begin
    input_layer <= grid_layer;
    input_row <= grid_row;
    input_index <= grid_index;
    input_u <= grid_u;
    input_v <= grid_v;
    input_ok <= grid_ok;
    strip_base <= {strip_id, 4'd0} - {4'd0, strip_id};

    write_layer <= input_layer;
    write_row <= input_row;
    write_u <= input_u;
    write_v <= input_v;
    write_ok <= input_ok;
  end

  // Points of lower strips wrap to large local indices and are skipped
  assign local_index = input_index - strip_base;

  // The points of a layer and grid row arrive with j rising, so a write shifts in at the end
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    // Grid row 0 is shifted into the levels and row 1 into the slopes
    logic signed [23:0] u_level [16];
    logic signed [20:0] u_slope [16];
    logic signed [23:0] v_level [16];
    logic signed [20:0] v_slope [16];
    logic               top_ok [16];
    logic               bottom_ok [16];

    // Differences of positions 1 and 0
    logic signed [24:0] u_across;
    logic signed [21:0] u_cross;
    logic signed [24:0] v_across;
    logic signed [21:0] v_cross;

    logic               level_write;
    logic               slope_write;
    logic               level_shift;
    logic               slope_shift;
    logic signed [23:0] u_level_next;
    logic signed [20:0] u_slope_next;
    logic signed [23:0] v_level_next;
    logic signed [20:0] v_slope_next;
    logic               level_clk;
    logic               slope_clk;

    assign level_write = write_valid && write_layer == layer && !write_row;
    assign slope_write = write_valid && write_layer == layer && write_row;
    assign level_shift = level_write || rotate[layer] || row_step;
    assign slope_shift = slope_write || rotate[layer] || row_step;

    slc_icg u_level_gate (
      .clk         (clk),
      .enable      (level_shift),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    slc_icg u_slope_gate (
      .clk         (clk),
      .enable      (slope_shift),
      .test_enable (scan_en),
      .gated_clk   (slope_clk)
    );

    // Point leaving position 0; the first row step converts the broadcast values for fy = 0
    // or 8, and each later one adds the slope once
    always_comb begin
      u_level_next = u_level[0];
      u_slope_next = u_slope[0];
      v_level_next = v_level[0];
      v_slope_next = v_slope[0];

      if (row_step && row_first) begin
        u_slope_next = u_slope[0] - 21'(u_level[0]);
        v_slope_next = v_slope[0] - 21'(v_level[0]);

        if (row_half) begin
          u_level_next = (u_level[0] + 24'(u_slope[0])) * 24'sd8;
          v_level_next = (v_level[0] + 24'(v_slope[0])) * 24'sd8;
        end else begin
          u_level_next = u_level[0] * 24'sd16;
          v_level_next = v_level[0] * 24'sd16;
        end
      end else if (row_step) begin
        u_level_next = u_level[0] + 24'(u_slope[0]);
        v_level_next = v_level[0] + 24'(v_slope[0]);
      end
    end

    // A rotation moves positions 2 and 1 to 1 and 0. On the last row step both are already
    // rewritten, so the differences hold for the new row.
    always_ff @(posedge level_clk) begin
      u_across <= 25'(u_level[2]) - 25'(u_level[1]);
      v_across <= 25'(v_level[2]) - 25'(v_level[1]);

      for (int position = 0; position < 15; position++) begin
        u_level[position] <= u_level[position + 1];
        v_level[position] <= v_level[position + 1];
        top_ok[position] <= top_ok[position + 1];
      end

      if (level_write) begin
        u_level[15] <= 24'($signed(write_u));
        v_level[15] <= 24'($signed(write_v));
        top_ok[15] <= write_ok;
      end else begin
        u_level[15] <= u_level_next;
        v_level[15] <= v_level_next;
        top_ok[15] <= top_ok[0];
      end
    end

    always_ff @(posedge slope_clk) begin
      u_cross <= 22'(u_slope[2]) - 22'(u_slope[1]);
      v_cross <= 22'(v_slope[2]) - 22'(v_slope[1]);

      for (int position = 0; position < 15; position++) begin
        u_slope[position] <= u_slope[position + 1];
        v_slope[position] <= v_slope[position + 1];
        bottom_ok[position] <= bottom_ok[position + 1];
      end

      if (slope_write) begin
        u_slope[15] <= 21'($signed(write_u));
        v_slope[15] <= 21'($signed(write_v));
        bottom_ok[15] <= write_ok;
      end else begin
        u_slope[15] <= u_slope_next;
        v_slope[15] <= v_slope_next;
        bottom_ok[15] <= bottom_ok[0];
      end
    end

    assign scan_v_level[layer] = v_level_next;
    assign scan_ok[layer] = top_ok[0] && bottom_ok[0];

    assign cell_u_level[layer] = u_level[0];
    assign cell_u_slope[layer] = u_slope[0];
    assign cell_u_across[layer] = u_across;
    assign cell_u_cross[layer] = u_cross;
    assign cell_v_level[layer] = v_level[0];
    assign cell_v_slope[layer] = v_slope[0];
    assign cell_v_across[layer] = v_across;
    assign cell_v_cross[layer] = v_cross;
    assign cell_ok[layer] = top_ok[0] && bottom_ok[0] && top_ok[1] && bottom_ok[1];
  end

  assign grid_busy = input_valid || write_valid;

endmodule
