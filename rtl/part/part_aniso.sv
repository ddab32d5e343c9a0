// Footprint major axis, tap count and tap generator
//
// The stages before the generator form |d|, the lengths lx and ly, the major and minor axis,
// the multiples of the minor that set N, and m * 683 in three additions (683 = 8 * 85 + 3). The
// generator holds a sample for N cycles and issues one tap per cycle with t rising, offset by
// (k * m * C) >>> 20. A low tap_ready freezes every stage, and while the generator has taps
// left the stages before it are frozen as well. Datapath registers load only valid samples.
module part_aniso (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_aniso_en,

  input  logic        derivative_valid,
  input  logic        derivative_layer,
  input  logic        derivative_ok,
  input  logic [24:0] dudx,
  input  logic [24:0] dudy,
  input  logic [24:0] dvdx,
  input  logic [24:0] dvdy,
  input  logic [19:0] sample_u,
  input  logic [19:0] sample_v,

  output logic        advance,

  output logic        tap_valid,
  input  logic        tap_ready,
  output logic        tap_layer,
  output logic [21:0] tap_u,
  output logic [21:0] tap_v,
  output logic        tap_first,
  output logic        tap_last,
  output logic [2:0]  tap_count,
  output logic        tap_transparent,

  output logic        aniso_busy
);

  logic aniso_enable;

  // Stage valids
  logic magnitude_valid;
  logic length_valid;
  logic axis_valid;
  logic scale_valid;
  logic count_valid;
  logic generator_valid;

  // Magnitude stage, indexed by derivative (x, y) and coordinate (u, v)
  logic                  magnitude_layer;
  logic                  magnitude_ok;
  logic [1:0][1:0][24:0] magnitude;
  logic [1:0][1:0][24:0] magnitude_slope;
  logic [1:0][19:0]      magnitude_position;

  // Length stage
  logic                  length_layer;
  logic                  length_ok;
  logic [25:0]           length_x;
  logic [25:0]           length_y;
  logic [1:0][1:0][24:0] length_slope;
  logic [1:0][19:0]      length_position;

  // Axis stage
  logic             axis_layer;
  logic             axis_ok;
  logic             axis_long;
  logic [25:0]      axis_major;
  logic [25:0]      axis_minor;
  logic [1:0][24:0] axis_m;
  logic [1:0][19:0] axis_position;

  // Scale stage
  logic             scale_layer;
  logic             scale_ok;
  logic             scale_eligible;
  logic [25:0]      scale_major;
  logic [27:0]      scale_minor3;
  logic [28:0]      scale_minor5;
  logic [28:0]      scale_minor7;
  logic [1:0][19:0] scale_position;

  // Count stage
  logic             count_layer;
  logic             count_transparent;
  logic [2:0]       count;
  logic [1:0][19:0] count_position;

  // Generator
  logic             generator_layer;
  logic             generator_transparent;
  logic [2:0]       generator_count;
  logic [1:0]       generator_tap;
  logic             generator_first;
  logic             generator_last;
  logic             generator_near;
  logic             generator_far;
  logic             generator_negate;
  logic [1:0][19:0] generator_position;

  logic             generator_step;
  logic [2:0]       next_count;
  logic [1:0]       next_tap;
  logic             x_major;
  logic [2:0]       exceeds;
  logic [1:0][21:0] tap_position;

  // Register clocks, each enabled only when its stage takes a valid sample
  logic magnitude_clk;
  logic length_clk;
  logic axis_clk;
  logic scale_clk;
  logic count_clk;
  logic generator_clk;
  logic tap_clk;

  slc_icg u_magnitude_gate (
    .clk         (clk),
    .enable      (advance && derivative_valid),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  slc_icg u_length_gate (
    .clk         (clk),
    .enable      (advance && magnitude_valid),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  slc_icg u_axis_gate (
    .clk         (clk),
    .enable      (advance && length_valid),
    .test_enable (scan_en),
    .gated_clk   (axis_clk)
  );

  slc_icg u_scale_gate (
    .clk         (clk),
    .enable      (advance && axis_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  slc_icg u_count_gate (
    .clk         (clk),
    .enable      (advance && scale_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  slc_icg u_generator_gate (
    .clk         (clk),
    .enable      (advance && count_valid),
    .test_enable (scan_en),
    .gated_clk   (generator_clk)
  );

  slc_icg u_tap_gate (
    .clk         (clk),
    .enable      (tap_ready && generator_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Every stage moves with tap_ready, and the generator also holds back the stages before it
  assign advance = tap_ready && (!generator_valid || generator_last);
  assign generator_step = tap_ready && generator_valid && !generator_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      length_valid <= 1'b0;
      axis_valid <= 1'b0;
      scale_valid <= 1'b0;
      count_valid <= 1'b0;
      generator_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      if (advance) begin
        magnitude_valid <= derivative_valid;
        length_valid <= magnitude_valid;
        axis_valid <= length_valid;
        scale_valid <= axis_valid;
        count_valid <= scale_valid;
        generator_valid <= count_valid;
      end

      if (tap_ready)
        tap_valid <= generator_valid;
    end
  end

  always_ff @(posedge clk) begin
    aniso_enable <= cfg_aniso_en;
  end

  // Magnitude stage: |d| = (d ^ s) + s for the sign s of d
  always_ff @(posedge magnitude_clk) begin
    magnitude_layer <= derivative_layer;
    magnitude_ok <= derivative_ok;
    magnitude[0][0] <= (dudx ^ {25{dudx[24]}}) + 25'(dudx[24]);
    magnitude[0][1] <= (dvdx ^ {25{dvdx[24]}}) + 25'(dvdx[24]);
    magnitude[1][0] <= (dudy ^ {25{dudy[24]}}) + 25'(dudy[24]);
    magnitude[1][1] <= (dvdy ^ {25{dvdy[24]}}) + 25'(dvdy[24]);
    magnitude_slope[0][0] <= dudx;
    magnitude_slope[0][1] <= dvdx;
    magnitude_slope[1][0] <= dudy;
    magnitude_slope[1][1] <= dvdy;
    magnitude_position[0] <= sample_u;
    magnitude_position[1] <= sample_v;
  end

  // Length stage
  always_ff @(posedge length_clk) begin
    length_layer <= magnitude_layer;
    length_ok <= magnitude_ok;
    length_x <= 26'(magnitude[0][0]) + 26'(magnitude[0][1]);
    length_y <= 26'(magnitude[1][0]) + 26'(magnitude[1][1]);
    length_slope <= magnitude_slope;
    length_position <= magnitude_position;
  end

  // Axis stage. The clamp of m to -2^24 .. 2^24 - 1 needs no logic, since that is all of s25.
  assign x_major = length_x >= length_y;

  always_ff @(posedge axis_clk) begin
    axis_layer <= length_layer;
    axis_ok <= length_ok;
    axis_position <= length_position;

    if (x_major) begin
      axis_major <= length_x;
      axis_minor <= length_y;
      axis_long <= length_x > 26'd65536;
      axis_m <= length_slope[0];
    end else begin
      axis_major <= length_y;
      axis_minor <= length_x;
      axis_long <= length_y > 26'd65536;
      axis_m <= length_slope[1];
    end
  end

  // Scale stage: 3, 5 and 7 times the minor
  always_ff @(posedge scale_clk) begin
    scale_layer <= axis_layer;
    scale_ok <= axis_ok;
    scale_eligible <= axis_ok && aniso_enable && axis_long;
    scale_major <= axis_major;
    scale_minor3 <= 28'(axis_minor) + 28'({axis_minor, 1'b0});
    scale_minor5 <= 29'(axis_minor) + 29'({axis_minor, 2'b0});
    scale_minor7 <= 29'({axis_minor, 3'b0}) - 29'(axis_minor);
    scale_position <= axis_position;
  end

  // Count stage: N = 1 + (2 * major > 3, 5, 7 * minor), or 1 for a short axis or no aniso
  assign exceeds[0] = 29'({scale_major, 1'b0}) > 29'(scale_minor3);
  assign exceeds[1] = 29'({scale_major, 1'b0}) > scale_minor5;
  assign exceeds[2] = 29'({scale_major, 1'b0}) > scale_minor7;

  always_ff @(posedge count_clk) begin
    count_layer <= scale_layer;
    count_transparent <= !scale_ok;
    count_position <= scale_position;

    if (scale_eligible)
      count <= 3'd1 + 3'(exceeds[0]) + 3'(exceeds[1]) + 3'(exceeds[2]);
    else
      count <= 3'd1;
  end

  always_ff @(posedge generator_clk) begin
    generator_layer <= count_layer;
    generator_transparent <= count_transparent;
    generator_position <= count_position;
  end

  // Generator control for the tap that goes out next
  assign next_count = advance ? count : generator_count;
  assign next_tap = advance ? 2'd0 : generator_tap + 2'd1;

  always_ff @(posedge clk) begin
    if (advance || generator_step) begin
      generator_count <= next_count;
      generator_tap <= next_tap;
      generator_first <= next_tap == 2'd0;
      generator_last <= {1'b0, next_tap} == next_count - 3'd1;
      generator_far <= next_count == 3'd4 && (next_tap == 2'd0 || next_tap == 2'd3);
      generator_near <= next_count == 3'd2
                     || (next_count == 3'd3 && next_tap != 2'd1)
                     || (next_count == 3'd4 && (next_tap == 2'd1 || next_tap == 2'd2));
      generator_negate <= {next_tap, 1'b1} < next_count;
    end
  end

  // Tap offsets (k * m * C) >>> 20. The near taps have |k * C| = 1024, 1366 or 512 for N = 2, 3
  // or 4, the far taps of N = 4 have 1536, and m * 1366 >>> 20 is m * 683 >>> 19.
  for (genvar coordinate = 0; coordinate < 2; coordinate++) begin : g_coordinate
    logic signed [27:0] scale_m5;
    logic signed [26:0] scale_m3;
    logic signed [14:0] scale_top;
    logic               scale_zero10;
    logic               scale_zero11;
    logic               scale_zero19;
    logic signed [31:0] count_m85;
    logic signed [26:0] count_m3;
    logic signed [14:0] count_top;
    logic               count_zero10;
    logic               count_zero11;
    logic               count_zero19;
    logic signed [34:0] m683;
    logic signed [15:0] near;
    logic signed [15:0] far;
    logic               near_exact;
    logic               far_exact;
    logic signed [15:0] offset;
    logic               carry;
    logic [22:0]        sum;

    always_ff @(posedge scale_clk) begin
      scale_m5 <= 28'($signed(axis_m[coordinate])) + (28'($signed(axis_m[coordinate])) <<< 2);
      scale_m3 <= 27'($signed(axis_m[coordinate])) + (27'($signed(axis_m[coordinate])) <<< 1);
      scale_top <= axis_m[coordinate][24:10];
      scale_zero10 <= axis_m[coordinate][9:0] == 10'd0;
      scale_zero11 <= axis_m[coordinate][10:0] == 11'd0;
      scale_zero19 <= axis_m[coordinate][18:0] == 19'd0;
    end

    always_ff @(posedge count_clk) begin
      count_m85 <= 32'(scale_m5) + (32'(scale_m5) <<< 4);
      count_m3 <= scale_m3;
      count_top <= scale_top;
      count_zero10 <= scale_zero10;
      count_zero11 <= scale_zero11;
      count_zero19 <= scale_zero19;
    end

    assign m683 = (35'(count_m85) <<< 3) + 35'(count_m3);

    // Since 683 and 3 are odd, m * C has 20 low zero bits exactly when m has 10, 19 or 11
    always_ff @(posedge generator_clk) begin
      case (count)
        3'd2: begin
          near <= 16'(count_top);
          near_exact <= count_zero10;
        end
        3'd3: begin
          near <= 16'(m683 >>> 19);
          near_exact <= count_zero19;
        end
        default: begin
          near <= 16'($signed(count_top[14:1]));
          near_exact <= count_zero11;
        end
      endcase

      far <= 16'(count_m3 >>> 11);
      far_exact <= count_zero11;
    end

    // floor(-x / 2^20) is ~(x >>> 20), plus one when the low 20 bits of x are zero
    always_comb begin
      offset = 16'sd0;
      carry = 1'b0;

      if (generator_near) begin
        offset = near;
        carry = near_exact;
      end

      if (generator_far) begin
        offset = far;
        carry = far_exact;
      end

      if (generator_negate)
        offset = ~offset;
      else
        carry = 1'b0;
    end

    // The carry enters as the low bit of one operand, so the sum is a single addition
    assign sum = {22'($signed(generator_position[coordinate])), 1'b1} + {22'(offset), carry};
    assign tap_position[coordinate] = 22'(sum >> 1);
  end

  always_ff @(posedge tap_clk) begin
    tap_layer <= generator_layer;
    tap_u <= tap_position[0];
    tap_v <= tap_position[1];
    tap_first <= generator_first;
    tap_last <= generator_last;
    tap_count <= generator_count;
    tap_transparent <= generator_transparent;
  end

  assign aniso_busy = magnitude_valid || length_valid || axis_valid || scale_valid || count_valid
                   || generator_valid || tap_valid;

endmodule
