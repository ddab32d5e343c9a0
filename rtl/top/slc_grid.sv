// Warp grid: the 484 points of a slice, one per cycle
// W of each point is summed first, from the row's first point plus 16 times the step per point,
// and goes through the reciprocal unit. X and Y are summed the same way ten cycles later, so
// they meet their reciprocal without passing through the divider. X * rcp and Y * rcp are formed
// in carry-save form, added in the next cycle, then shifted by the exponent of W and clamped.
module slc_grid (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               row_ready,
  input  logic signed [51:0] start_x,
  input  logic signed [51:0] start_y,
  input  logic signed [51:0] start_w,
  input  logic signed [37:0] step_x [2],
  input  logic signed [37:0] step_y [2],
  input  logic signed [37:0] step_w [2],
  output logic               row_taken,
  output logic               grid_valid,
  output logic               grid_layer,
  output logic               grid_row,
  output logic [6:0]         grid_index,
  output logic signed [19:0] grid_u,
  output logic signed [19:0] grid_v,
  output logic               grid_ok,
  output logic               grid_done
);

  localparam logic [6:0] LastIndex = 7'd120;

  // Each Booth row is kept with its sign bit inverted; this constant removes the 2^(52 + 2i)
  // that the inversion adds to row i
  localparam logic [68:0] BoothCorrection = 69'(-(70'd349525 << 52));

  // Full adders across three words: {carry, sum}
  function automatic logic [137:0] compress(input logic [68:0] a, input logic [68:0] b, input logic [68:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Radix-4 Booth product of x and the unsigned r, as a carry-save pair modulo 2^69
  function automatic logic [137:0] booth_product(input logic signed [51:0] x, input logic [17:0] r);
    logic [19:0] digits;
    logic [68:0] row [11];
    logic [68:0] level1 [6];
    logic [68:0] level2 [4];
    logic [68:0] level3 [4];
    logic [68:0] level4 [2];
    logic        lower;
    logic        one;
    logic        two;
    logic        negative;
    logic [52:0] multiple;

    digits = {2'b00, r};
    row[10] = BoothCorrection;
    for (int i = 0; i < 10; i++) begin
      lower = (i == 0) ? 1'b0 : digits[2 * i - 1];
      one = digits[2 * i] ^ lower;
      two = (digits[2 * i + 1] && !digits[2 * i] && !lower) || (!digits[2 * i + 1] && digits[2 * i] && lower);
      negative = digits[2 * i + 1];
      if (one) begin
        multiple = {x[51], x};
      end else if (two) begin
        multiple = {x, 1'b0};
      end else begin
        multiple = '0;
      end
      if (negative) begin
        multiple = ~multiple;
      end
      row[i] = 69'({!multiple[52], multiple[51:0]}) << (2 * i);
      row[10][2 * i] = negative;
    end

    // Wallace tree, eleven rows to two
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], row[9], row[10]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    return compress(level4[0], level4[1], level3[3]);
  endfunction

  // W side
  logic [6:0] lead_index;
  logic [1:0] lead_row;
  logic       lead_first;
  logic       lead_issue;

  // A row waits for its starting sums, then runs without a gap
  assign lead_first = (lead_index == 7'd0);
  assign lead_issue = !lead_first || row_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_index <= '0;
      lead_row <= '0;
    end else if (lead_issue && (lead_index == LastIndex)) begin
      lead_index <= '0;
      lead_row <= lead_row + 2'd1;
    end else if (lead_issue) begin
      lead_index <= lead_index + 7'd1;
    end
  end

  // X, Y and W stay below 2^51 in magnitude for every input, so 52 bits hold the s56 sums
  logic signed [51:0] sum_w;

  always_ff @(posedge clk) begin
    if (lead_first) begin
      sum_w <= start_w;
    end else begin
      sum_w <= sum_w + (52'(step_w[lead_row[1]]) <<< 4);
    end
  end

  // Reciprocal; a point's control enters one cycle ahead of its W, so it leaves one cycle
  // ahead of the reciprocal, in time to sum X and Y
  logic [17:0] reciprocal;
  logic [5:0]  exponent;
  logic        ok;
  logic        trail_issue;
  logic        trail_first;
  logic        trail_layer;

  slc_recip #(
    .TagWidth (3)
  ) u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .divisor    (sum_w),
    .tag_in     ({lead_issue, lead_first, lead_row[1]}),
    .reciprocal (reciprocal),
    .exponent   (exponent),
    .ok         (ok),
    .tag_out    ({trail_issue, trail_first, trail_layer})
  );

  // X and Y side
  logic signed [51:0] sum_x;
  logic signed [51:0] sum_y;
  logic               sum_valid;

  always_ff @(posedge clk) begin
    if (trail_first) begin
      sum_x <= start_x;
      sum_y <= start_y;
    end else begin
      sum_x <= sum_x + (52'(step_x[trail_layer]) <<< 4);
      sum_y <= sum_y + (52'(step_y[trail_layer]) <<< 4);
    end
  end

  assign row_taken = trail_issue && trail_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= trail_issue;
    end
  end

  // X * rcp and Y * rcp in carry-save form
  logic [68:0] partial_sum_x;
  logic [68:0] partial_carry_x;
  logic [68:0] partial_sum_y;
  logic [68:0] partial_carry_y;
  logic [5:0]  partial_exponent;
  logic        partial_ok;
  logic        partial_valid;

  always_ff @(posedge clk) begin
    {partial_carry_x, partial_sum_x} <= booth_product(sum_x, reciprocal);
    {partial_carry_y, partial_sum_y} <= booth_product(sum_y, reciprocal);
    partial_exponent <= exponent;
    partial_ok <= ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= sum_valid;
    end
  end

  // Full products, less the 21 bits that every shift drops (e + 9 >= 21)
  logic signed [47:0] product_x;
  logic signed [47:0] product_y;
  logic [5:0]         product_exponent;
  logic               product_ok;
  logic               product_valid;

  always_ff @(posedge clk) begin
    product_x <= 48'((partial_sum_x + partial_carry_x) >> 21);
    product_y <= 48'((partial_sum_y + partial_carry_y) >> 21);
    product_exponent <= partial_exponent;
    product_ok <= partial_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  // Shift by e - 12 and clamp to s20
  logic signed [47:0] shifted_x;
  logic signed [47:0] shifted_y;
  logic signed [19:0] clamped_x;
  logic signed [19:0] clamped_y;

  assign shifted_x = product_x >>> product_exponent;
  assign shifted_y = product_y >>> product_exponent;

  always_comb begin
    if (shifted_x > 48'sd524287) begin
      clamped_x = 20'sd524287;
    end else if (shifted_x < -48'sd524288) begin
      clamped_x = -20'sd524288;
    end else begin
      clamped_x = shifted_x[19:0];
    end
  end

  always_comb begin
    if (shifted_y > 48'sd524287) begin
      clamped_y = 20'sd524287;
    end else if (shifted_y < -48'sd524288) begin
      clamped_y = -20'sd524288;
    end else begin
      clamped_y = shifted_y[19:0];
    end
  end

  // Grid bus; u, v and ok are zero between points
  always_ff @(posedge clk) begin
    if (product_valid && product_ok) begin
      grid_u <= clamped_x;
      grid_v <= clamped_y;
      grid_ok <= 1'b1;
    end else begin
      grid_u <= '0;
      grid_v <= '0;
      grid_ok <= 1'b0;
    end
  end

  // The point count rests on the last point of a slice, so the next point is layer 0, row 0,
  // index 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
      grid_done <= 1'b0;
      grid_layer <= 1'b1;
      grid_row <= 1'b1;
      grid_index <= LastIndex;
    end else begin
      grid_valid <= product_valid;
      grid_done <= grid_valid && grid_layer && grid_row && (grid_index == LastIndex);
      if (product_valid && (grid_index == LastIndex)) begin
        grid_index <= '0;
        {grid_layer, grid_row} <= {grid_layer, grid_row} + 2'd1;
      end else if (product_valid) begin
        grid_index <= grid_index + 7'd1;
      end
    end
  end

endmodule
