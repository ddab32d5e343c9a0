// Texel coordinate and derivative interpolation
//
// The grid tables hold the vertical interpolation aL of the current output row at point j, its
// slope dL, and the differences dadx = aR - aL and dR - dL to point j + 1. One accumulator per
// layer starts a cell with apix = 16 * aL and dady = 16 * dL at fx = 0 and adds dadx and
// dR - dL for each further column, which gives exactly aL * (16 - fx) + aR * fx and
// dL * (16 - fx) + dR * fx. Registers load only valid samples and move only on advance.
module part_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,

  input  logic             sample_valid,
  input  logic             sample_layer,
  input  logic [3:0]       sample_fx,

  // Cell j of each layer, indexed by layer
  input  logic [1:0][23:0] cell_u_level,
  input  logic [1:0][20:0] cell_u_slope,
  input  logic [1:0][24:0] cell_u_across,
  input  logic [1:0][21:0] cell_u_cross,
  input  logic [1:0][23:0] cell_v_level,
  input  logic [1:0][20:0] cell_v_slope,
  input  logic [1:0][24:0] cell_v_across,
  input  logic [1:0][21:0] cell_v_cross,
  input  logic [1:0]       cell_ok,

  // Derivatives in units of 2^-16 texel, sample coordinates in Q.8
  output logic             derivative_valid,
  output logic             derivative_layer,
  output logic             derivative_ok,
  output logic [24:0]      dudx,
  output logic [24:0]      dudy,
  output logic [24:0]      dvdx,
  output logic [24:0]      dvdy,
  output logic [19:0]      sample_u,
  output logic [19:0]      sample_v,

  output logic             interp_busy
);

  logic             start;
  logic             derivative_clk;
  logic [1:0][27:0] u_pixel_layer;
  logic [1:0][24:0] u_dy_layer;
  logic [1:0][27:0] v_pixel_layer;
  logic [1:0][24:0] v_dy_layer;

  assign start = sample_fx == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      derivative_valid <= 1'b0;
    else if (advance)
      derivative_valid <= sample_valid;
  end

  // Accumulators
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    logic               pixel_enable;
    logic               pixel_clk;
    logic signed [27:0] u_pixel;
    logic signed [24:0] u_dy;
    logic signed [27:0] v_pixel;
    logic signed [24:0] v_dy;

    assign pixel_enable = advance && sample_valid && sample_layer == layer;

    slc_icg u_pixel_gate (
      .clk         (clk),
      .enable      (pixel_enable),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      if (start) begin
        u_pixel <= 28'($signed(cell_u_level[layer])) * 28'sd16;
        u_dy <= 25'($signed(cell_u_slope[layer])) * 25'sd16;
        v_pixel <= 28'($signed(cell_v_level[layer])) * 28'sd16;
        v_dy <= 25'($signed(cell_v_slope[layer])) * 25'sd16;
      end else begin
        u_pixel <= u_pixel + 28'($signed(cell_u_across[layer]));
        u_dy <= u_dy + 25'($signed(cell_u_cross[layer]));
        v_pixel <= v_pixel + 28'($signed(cell_v_across[layer]));
        v_dy <= v_dy + 25'($signed(cell_v_cross[layer]));
      end
    end

    assign u_pixel_layer[layer] = u_pixel;
    assign u_dy_layer[layer] = u_dy;
    assign v_pixel_layer[layer] = v_pixel;
    assign v_dy_layer[layer] = v_dy;
  end

  // Per-sample derivative along x
  slc_icg u_derivative_gate (
    .clk         (clk),
    .enable      (advance && sample_valid),
    .test_enable (scan_en),
    .gated_clk   (derivative_clk)
  );

  always_ff @(posedge derivative_clk) begin
    derivative_layer <= sample_layer;
    derivative_ok <= cell_ok[sample_layer];
    dudx <= cell_u_across[sample_layer];
    dvdx <= cell_v_across[sample_layer];
  end

  assign dudy = u_dy_layer[derivative_layer];
  assign dvdy = v_dy_layer[derivative_layer];
  assign sample_u = 20'($signed(u_pixel_layer[derivative_layer]) >>> 8);
  assign sample_v = 20'($signed(v_pixel_layer[derivative_layer]) >>> 8);

  assign interp_busy = derivative_valid;

endmodule
