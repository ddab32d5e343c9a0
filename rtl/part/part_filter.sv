// Bilinear filter, tap accumulation and normalisation
//
// Both bilinear steps are lerps, a * (256 - w) + b * w = 256 * a + (b - a) * w, computed per
// channel from texel differences: the horizontal lerp of the even row and of the difference of
// the rows, then the vertical lerp with rounding. A 9-bit weight multiply with its carry chain
// does not fit one cycle at SS, so it is split into partial products that the next stage adds.
// The horizontal multiply takes the low five and the high four weight bits; the wider vertical
// one takes three bits at a time and adds its products in a stage of their own, ahead of the
// rounding add. Taps of one sample are summed from the first to the last and scaled by 1/N in
// the stage after the last tap. There is no backpressure: one tap enters per cycle at most.
module part_filter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tex_valid,
  input  logic        tex_layer,
  input  logic        tex_first,
  input  logic        tex_last,
  input  logic [2:0]  tex_count,
  input  logic        tex_transparent,
  input  logic [31:0] tex_even_a,
  input  logic [31:0] tex_even_b,
  input  logic [31:0] tex_odd_a,
  input  logic [31:0] tex_odd_b,
  input  logic [8:0]  tex_wx,
  input  logic [8:0]  tex_wy,

  output logic        smp_valid,
  output logic        smp_layer,
  output logic [31:0] smp_rgba,

  output logic        filter_busy
);

  // Difference stage
  logic              delta_valid;
  logic              delta_layer;
  logic              delta_first;
  logic              delta_last;
  logic [2:0]        delta_count;
  logic              delta_transparent;
  logic [8:0]        delta_weight_x;
  logic [8:0]        delta_weight_y;
  logic [7:0]        delta_even [4];
  logic signed [8:0] delta_even_step [4];
  logic signed [8:0] delta_rise [4];
  logic signed [9:0] delta_rise_step [4];

  // Horizontal product stage
  logic               product_valid;
  logic               product_layer;
  logic               product_first;
  logic               product_last;
  logic [2:0]         product_count;
  logic               product_transparent;
  logic [8:0]         product_weight_y;
  logic [7:0]         product_even [4];
  logic signed [8:0]  product_rise [4];
  logic signed [13:0] product_even_low [4];
  logic signed [12:0] product_even_high [4];
  logic signed [14:0] product_rise_low [4];
  logic signed [13:0] product_rise_high [4];

  // Row stage
  logic               row_valid;
  logic               row_layer;
  logic               row_first;
  logic               row_last;
  logic [2:0]         row_count;
  logic               row_transparent;
  logic [8:0]         row_weight_y;
  logic [15:0]        row_even [4];
  logic signed [16:0] row_rise [4];

  // Vertical product stage
  logic               vertical_valid;
  logic               vertical_layer;
  logic               vertical_first;
  logic               vertical_last;
  logic [2:0]         vertical_count;
  logic               vertical_transparent;
  logic [15:0]        vertical_even [4];
  logic signed [19:0] vertical_low [4];
  logic signed [19:0] vertical_middle [4];
  logic signed [19:0] vertical_high [4];

  // Vertical sum stage
  logic               weighted_valid;
  logic               weighted_layer;
  logic               weighted_first;
  logic               weighted_last;
  logic [2:0]         weighted_count;
  logic               weighted_transparent;
  logic [15:0]        weighted_even [4];
  logic signed [25:0] weighted_rise [4];

  // Tap stage
  logic        tap_valid;
  logic        tap_layer;
  logic        tap_first;
  logic        tap_last;
  logic [2:0]  tap_count;
  logic [7:0]  tap [4];

  // Accumulator, with five times the sum for N = 3. That copy wraps for four taps, where it is
  // not used.
  logic        sum_valid;
  logic        sum_layer;
  logic [2:0]  sum_count;
  logic [9:0]  sum [4];
  logic [11:0] sum_five [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      product_valid <= 1'b0;
      row_valid <= 1'b0;
      vertical_valid <= 1'b0;
      weighted_valid <= 1'b0;
      tap_valid <= 1'b0;
      sum_valid <= 1'b0;
      smp_valid <= 1'b0;
    end else begin
      delta_valid <= tex_valid;
      product_valid <= delta_valid;
      row_valid <= product_valid;
      vertical_valid <= row_valid;
      weighted_valid <= vertical_valid;
      tap_valid <= weighted_valid;
      sum_valid <= tap_valid && tap_last;
      smp_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    delta_layer <= tex_layer;
    delta_first <= tex_first;
    delta_last <= tex_last;
    delta_count <= tex_count;
    delta_transparent <= tex_transparent;
    delta_weight_x <= tex_wx;
    delta_weight_y <= tex_wy;

    product_layer <= delta_layer;
    product_first <= delta_first;
    product_last <= delta_last;
    product_count <= delta_count;
    product_transparent <= delta_transparent;
    product_weight_y <= delta_weight_y;

    row_layer <= product_layer;
    row_first <= product_first;
    row_last <= product_last;
    row_count <= product_count;
    row_transparent <= product_transparent;
    row_weight_y <= product_weight_y;

    vertical_layer <= row_layer;
    vertical_first <= row_first;
    vertical_last <= row_last;
    vertical_count <= row_count;
    vertical_transparent <= row_transparent;

    weighted_layer <= vertical_layer;
    weighted_first <= vertical_first;
    weighted_last <= vertical_last;
    weighted_count <= vertical_count;
    weighted_transparent <= vertical_transparent;

    tap_layer <= weighted_layer;
    tap_first <= weighted_first;
    tap_last <= weighted_last;
    tap_count <= weighted_count;

    sum_layer <= tap_layer;
    sum_count <= tap_count;

    smp_layer <= sum_layer;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [7:0]         even_a;
    logic [7:0]         even_b;
    logic [7:0]         odd_a;
    logic [7:0]         odd_b;
    logic [15:0]        row_even_next;
    logic signed [16:0] row_rise_next;
    logic signed [25:0] weighted_rise_next;
    logic signed [26:0] vertical;
    logic [9:0]         sum_base;
    logic [9:0]         sum_channel;
    logic [11:0]        sum_five_base;
    logic [18:0]        third;
    logic [7:0]         sample_whole;
    logic [7:0]         sample_half;
    logic [7:0]         sample_third;
    logic [7:0]         sample_quarter;
    logic [7:0]         sample_next;

    assign even_a = tex_even_a[8 * channel +: 8];
    assign even_b = tex_even_b[8 * channel +: 8];
    assign odd_a = tex_odd_a[8 * channel +: 8];
    assign odd_b = tex_odd_b[8 * channel +: 8];

    // Row odd - row even = 256 * (oa - ea) + ((ob - oa) - (eb - ea)) * wx
    always_ff @(posedge clk) begin
      delta_even[channel] <= even_a;
      delta_even_step[channel] <= $signed({1'b0, even_b}) - $signed({1'b0, even_a});
      delta_rise[channel] <= $signed({1'b0, odd_a}) - $signed({1'b0, even_a});
      delta_rise_step[channel] <= $signed({2'b00, odd_b}) - $signed({2'b00, odd_a}) - $signed({2'b00, even_b}) + $signed({2'b00, even_a});
    end

    always_ff @(posedge clk) begin
      product_even[channel] <= delta_even[channel];
      product_rise[channel] <= delta_rise[channel];
      product_even_low[channel] <= delta_even_step[channel] * $signed({1'b0, delta_weight_x[4:0]});
      product_even_high[channel] <= delta_even_step[channel] * $signed({1'b0, delta_weight_x[8:5]});
      product_rise_low[channel] <= delta_rise_step[channel] * $signed({1'b0, delta_weight_x[4:0]});
      product_rise_high[channel] <= delta_rise_step[channel] * $signed({1'b0, delta_weight_x[8:5]});
    end

    assign row_even_next = 16'($signed({2'b00, product_even[channel], 8'd0}) + 18'(product_even_low[channel]) + 18'($signed({product_even_high[channel], 5'd0})));
    assign row_rise_next = 17'(19'($signed({product_rise[channel], 8'd0})) + 19'(product_rise_low[channel]) + 19'($signed({product_rise_high[channel], 5'd0})));

    always_ff @(posedge clk) begin
      row_even[channel] <= row_even_next;
      row_rise[channel] <= row_rise_next;
    end

    always_ff @(posedge clk) begin
      vertical_even[channel] <= row_even[channel];
      vertical_low[channel] <= row_rise[channel] * $signed({1'b0, row_weight_y[2:0]});
      vertical_middle[channel] <= row_rise[channel] * $signed({1'b0, row_weight_y[5:3]});
      vertical_high[channel] <= row_rise[channel] * $signed({1'b0, row_weight_y[8:6]});
    end

    // (row odd - row even) * wy
    assign weighted_rise_next = 26'(vertical_low[channel]) + 26'($signed({vertical_middle[channel], 3'd0})) + 26'($signed({vertical_high[channel], 6'd0}));

    always_ff @(posedge clk) begin
      weighted_even[channel] <= vertical_even[channel];
      weighted_rise[channel] <= weighted_rise_next;
    end

    // 256 * row even + (row odd - row even) * wy + 32768, from 0 to 255 * 65536 + 32768
    assign vertical = $signed({3'b000, weighted_even[channel], 8'd0}) + 27'(weighted_rise[channel]) + 27'sd32768;

    always_ff @(posedge clk) begin
      if (weighted_transparent)
        tap[channel] <= 8'd0;
      else
        tap[channel] <= 8'(vertical >>> 16);
    end

    assign sum_base = tap_first ? 10'd0 : sum[channel];
    assign sum_five_base = tap_first ? 12'd0 : sum_five[channel];

    always_ff @(posedge clk) begin
      if (tap_valid) begin
        sum[channel] <= sum_base + 10'(tap[channel]);
        sum_five[channel] <= sum_five_base + 12'(tap[channel]) + {2'b00, tap[channel], 2'b00};
      end
    end

    // Normalisation (sum * K) >> 11 with K = 2048, 1024, 683 or 512, where
    // 683 * sum = sum + 32 * sum + 2 * (5 * sum) + 128 * (5 * sum)
    assign sum_channel = sum[channel];
    assign third = 19'(sum_channel) + {4'd0, sum_channel, 5'd0} + {6'd0, sum_five[channel], 1'b0} + {sum_five[channel], 7'd0};

    assign sample_whole = sum_channel[7:0];
    assign sample_half = sum_channel[8:1];
    assign sample_third = 8'(third >> 11);
    assign sample_quarter = sum_channel[9:2];

    always_comb begin
      case (sum_count)
        3'd2: sample_next = sample_half;
        3'd3: sample_next = sample_third;
        3'd4: sample_next = sample_quarter;
        default: sample_next = sample_whole;
      endcase
    end

    always_ff @(posedge clk) begin
      smp_rgba[8 * channel +: 8] <= sample_next;
    end
  end

  assign filter_busy = delta_valid || product_valid || row_valid || vertical_valid || weighted_valid || tap_valid || sum_valid || smp_valid;

endmodule
