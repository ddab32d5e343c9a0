// Layer blend: premultiplied layer 1 over layer 0
//
// The layer 0 sample of a pixel is held until the layer 1 sample that follows it arrives. The
// first two stages scale layer 0 by the inverse of the layer 1 alpha, the third adds layer 1
// with the divide by 255 and saturates. With layer 1 disabled each layer 0 sample goes through
// as the upper layer over a zero lower layer, which the same arithmetic passes unchanged.
module part_blend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_layer1_en,

  input  logic        smp_valid,
  input  logic        smp_layer,
  input  logic [31:0] smp_rgba,

  output logic        pix_valid,
  output logic [31:0] pix_rgba,

  output logic        blend_busy
);

  logic [31:0] lower;
  logic        lower_pending;
  logic        upper_valid;
  logic [7:0]  upper_inverse;

  // Partial product stage
  logic        partial_valid;
  logic [11:0] partial_low [4];
  logic [11:0] partial_high [4];
  logic [7:0]  partial_upper [4];

  // Scaled lower layer, t
  logic        mix_valid;
  logic [15:0] mix_scaled [4];
  logic [7:0]  mix_upper [4];

  assign upper_valid = smp_valid && (smp_layer == cfg_layer1_en);
  assign upper_inverse = 8'd255 - smp_rgba[31:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_pending <= 1'b0;
      partial_valid <= 1'b0;
      mix_valid <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      if (smp_valid)
        lower_pending <= cfg_layer1_en && !smp_layer;
      partial_valid <= upper_valid;
      mix_valid <= partial_valid;
      pix_valid <= mix_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid && !smp_layer)
      lower <= smp_rgba;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [7:0]  lower_used;
    logic [16:0] total;
    logic [8:0]  result;

    // t = L0 * (255 - a1) + 128, with the multiply split at bit 4 of 255 - a1
    assign lower_used = cfg_layer1_en ? lower[8 * channel +: 8] : 8'd0;

    always_ff @(posedge clk) begin
      partial_low[channel] <= {4'd0, lower_used} * {8'd0, upper_inverse[3:0]};
      partial_high[channel] <= {4'd0, lower_used} * {8'd0, upper_inverse[7:4]};
      partial_upper[channel] <= smp_rgba[8 * channel +: 8];

      mix_scaled[channel] <= 16'(partial_low[channel]) + {partial_high[channel], 4'd0} + 16'd128;
      mix_upper[channel] <= partial_upper[channel];
    end

    // L1 + ((t + (t >> 8)) >> 8), with L1 added above bit 8 so one carry chain serves
    assign total = {1'b0, mix_upper[channel], 8'd0} + 17'(mix_scaled[channel]) + 17'(mix_scaled[channel] >> 8);
    assign result = 9'(total >> 8);

    always_ff @(posedge clk) begin
      if (result[8])
        pix_rgba[8 * channel +: 8] <= 8'd255;
      else
        pix_rgba[8 * channel +: 8] <= result[7:0];
    end
  end

  assign blend_busy = lower_pending || partial_valid || mix_valid || pix_valid;

endmodule
