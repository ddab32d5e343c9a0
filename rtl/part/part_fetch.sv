// Texel fetch: clamps, quad address, bank requests and texel selects
//
// A tap is clamped in two stages: to the row range and the image edge, then to the window of
// its two rows, which gives the quad address register. From there the bank request registers,
// the SRAM read and the texel register take exactly three cycles. A fill beat from the ring has
// priority at the bank requests, and the cycle of its first fill register holds the clamp
// stages, so the quad register carries a bubble exactly when the beat reaches the requests.
module part_fetch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        cfg_width0,
  input  logic [11:0]        cfg_width1,

  input  logic               tap_valid,
  output logic               tap_ready,
  input  logic               tap_layer,
  input  logic [21:0]        tap_u,
  input  logic [21:0]        tap_v,
  input  logic               tap_first,
  input  logic               tap_last,
  input  logic [2:0]         tap_count,
  input  logic               tap_transparent,

  input  logic [10:0]        range_qmin0,
  input  logic [10:0]        range_qmax0,
  input  logic [10:0]        range_qmin1,
  input  logic [10:0]        range_qmax1,

  input  logic               fill_hold,
  input  logic               fill_write,
  input  logic [3:0]         fill_write_slot,
  input  logic [4:0]         fill_write_beat,
  input  logic [255:0]       fill_write_data,
  input  logic               fill_busy,
  input  logic [15:0][7:0]   slot_x0,

  output logic [7:0]         bank_enable,
  output logic [7:0]         bank_write,
  output logic [7:0][7:0]    bank_address,
  output logic [7:0][63:0]   bank_write_data,
  input  logic [7:0][63:0]   bank_read_data,

  output logic               tex_valid,
  output logic               tex_layer,
  output logic               tex_first,
  output logic               tex_last,
  output logic [2:0]         tex_count,
  output logic               tex_transparent,
  output logic [31:0]        tex_even_a,
  output logic [31:0]        tex_even_b,
  output logic [31:0]        tex_odd_a,
  output logic [31:0]        tex_odd_b,
  output logic [8:0]         tex_wx,
  output logic [8:0]         tex_wy,

  output logic               clamp_window,
  output logic               reads_pending,
  output logic               fetch_busy
);

  // Image widths, at the pins
  logic [11:0] width0;
  logic [11:0] width1;

  // Clamp stage: row and image edge
  logic        clamp_valid;
  logic        clamp_layer;
  logic        clamp_first;
  logic        clamp_last;
  logic [2:0]  clamp_count;
  logic        clamp_transparent;
  logic        clamp_odd_row;
  logic [1:0]  clamp_even_slot;
  logic [1:0]  clamp_odd_slot;
  logic [8:0]  clamp_wy;
  logic [18:0] clamp_u;
  logic [7:0]  clamp_x0_even;
  logic [7:0]  clamp_x0_odd;

  // Quad address register
  logic        quad_valid;
  logic        quad_layer;
  logic        quad_first;
  logic        quad_last;
  logic [2:0]  quad_count;
  logic        quad_transparent;
  logic        quad_odd_row;
  logic [1:0]  quad_even_slot;
  logic [1:0]  quad_odd_slot;
  logic [7:0]  quad_x;
  logic [8:0]  quad_wx;
  logic [8:0]  quad_wy;
  logic [4:0]  quad_x0_even;
  logic [4:0]  quad_x0_odd;

  // Bank request stage
  logic        request_valid;
  logic        request_layer;
  logic        request_first;
  logic        request_last;
  logic [2:0]  request_count;
  logic        request_transparent;
  logic [1:0]  request_phase_a;
  logic [1:0]  request_phase_b;
  logic        request_half_a;
  logic [8:0]  request_wx;
  logic [8:0]  request_wy;

  // SRAM read stage
  logic        read_valid;
  logic        read_layer;
  logic        read_first;
  logic        read_last;
  logic [2:0]  read_count;
  logic        read_transparent;
  logic [1:0]  read_phase_a;
  logic [1:0]  read_phase_b;
  logic        read_half_a;
  logic [8:0]  read_wx;
  logic [8:0]  read_wy;

  assign tap_ready = !fill_hold;

  always_ff @(posedge clk) begin
    width0 <= cfg_width0;
    width1 <= cfg_width1;
  end

  // Row and image edge clamps
  // Both layers are clamped at once and the tap's layer picks the result at the end, so the
  // layer select, which has a large load, stays out of the compares and slot lookups.
  logic signed [13:0] v_row;
  logic        [10:0] range_qmin [2];
  logic        [10:0] range_qmax [2];
  logic        [11:0] width [2];

  assign v_row = tap_v[21:8];
  assign range_qmin[0] = range_qmin0;
  assign range_qmin[1] = range_qmin1;
  assign range_qmax[0] = range_qmax0;
  assign range_qmax[1] = range_qmax1;
  assign width[0] = width0;
  assign width[1] = width1;

  // Window origins of the quad's rows in parity order, {even, odd}, for a top row ending in
  // row_low. They are looked up for every row that the clamp can give (the tap's own row, qmin
  // and qmax) in parallel with the range compares.
  function automatic logic [15:0] quad_origins(
    input logic [15:0][7:0] origins,
    input logic             layer,
    input logic [2:0]       row_low
  );
    logic [1:0] even_slot;
    even_slot = row_low[2:1] + {1'b0, row_low[0]};
    return {origins[{layer, even_slot, 1'b0}], origins[{layer, row_low[2:1], 1'b1}]};
  endfunction

  // Only the low bits of the row are kept
  logic [2:0]  layer_row [2];
  logic [8:0]  layer_row_weight [2];
  logic [15:0] layer_origins [2];
  logic [18:0] layer_u [2];

  for (genvar layer = 0; layer < 2; layer++) begin : g_clamp
    logic        below;
    logic        above;
    logic [15:0] origins_own;
    logic [15:0] origins_qmin;
    logic [15:0] origins_qmax;
    logic [11:0] image_last;

    // An empty range (qmin above qmax) clamps to the bottom of row qmax, as min(max()) does
    assign below = v_row < $signed({3'b000, range_qmin[layer]});
    assign above = v_row > $signed({3'b000, range_qmax[layer]}) || range_qmin[layer] > range_qmax[layer];

    assign origins_own = quad_origins(slot_x0, 1'(layer), v_row[2:0]);
    assign origins_qmin = quad_origins(slot_x0, 1'(layer), range_qmin[layer][2:0]);
    assign origins_qmax = quad_origins(slot_x0, 1'(layer), range_qmax[layer][2:0]);

    always_comb begin
      if (above) begin
        layer_row[layer] = range_qmax[layer][2:0];
        layer_row_weight[layer] = 9'd256;
        layer_origins[layer] = origins_qmax;
      end else if (below) begin
        layer_row[layer] = range_qmin[layer][2:0];
        layer_row_weight[layer] = 9'd0;
        layer_origins[layer] = origins_qmin;
      end else begin
        layer_row[layer] = v_row[2:0];
        layer_row_weight[layer] = {1'b0, tap_v[7:0]};
        layer_origins[layer] = origins_own;
      end
    end

    assign image_last = width[layer] - 12'd1;

    always_comb begin
      if (tap_u[21])
        layer_u[layer] = '0;
      else if ($signed(tap_u) > $signed({2'b00, image_last, 8'd0}))
        layer_u[layer] = {image_last[10:0], 8'd0};
      else
        layer_u[layer] = tap_u[18:0];
    end
  end

  logic [2:0]  row;
  logic [8:0]  row_weight;
  logic [15:0] origins;
  logic [18:0] u_image;
  logic [1:0]  even_slot;

  assign row = layer_row[tap_layer];
  assign row_weight = layer_row_weight[tap_layer];
  assign origins = layer_origins[tap_layer];
  assign u_image = layer_u[tap_layer];
  assign even_slot = row[2:1] + {1'b0, row[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
      clamp_layer <= 1'b0;
      clamp_first <= 1'b0;
      clamp_last <= 1'b0;
      clamp_count <= 3'd0;
      clamp_transparent <= 1'b0;
    end else if (tap_ready) begin
      clamp_valid <= tap_valid;
      if (tap_valid) begin
        clamp_layer <= tap_layer;
        clamp_first <= tap_first;
        clamp_last <= tap_last;
        clamp_count <= tap_count;
        clamp_transparent <= tap_transparent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_ready && tap_valid) begin
      clamp_odd_row <= row[0];
      clamp_even_slot <= even_slot;
      clamp_odd_slot <= row[2:1];
      clamp_wy <= row_weight;
      clamp_u <= u_image;
      clamp_x0_even <= origins[15:8];
      clamp_x0_odd <= origins[7:0];
    end
  end

  // Window clamp
  // The window runs from lo = 8 * max(x0) to hi = 8 * min(x0) + 255. Each bound is compared
  // with both origins in parallel instead of after the min and max, to keep the stage short.
  logic [10:0] u_column;
  logic [7:0]  u_fraction;
  logic [8:0]  u_group;
  logic [8:0]  u_group_next;
  logic [8:0]  x0_even_top;
  logic [8:0]  x0_odd_top;
  logic        even_below;
  logic        odd_below;
  logic        even_reach;
  logic        odd_reach;
  logic        even_past;
  logic        odd_past;
  logic        window_split;
  logic        window_below;
  logic        window_top;
  logic        window_exact;
  logic        window_clamped;
  logic [4:0]  x0_min_high;
  logic [4:0]  x0_max_high;
  logic [7:0]  x;
  logic [8:0]  wx;

  assign u_column = clamp_u[18:8];
  assign u_fraction = clamp_u[7:0];
  assign u_group = {1'b0, u_column[10:3]};
  assign u_group_next = 9'((12'(u_column) + 12'd1) >> 3);
  assign x0_even_top = {clamp_x0_even[7:5] + 4'd1, clamp_x0_even[4:0]};
  assign x0_odd_top = {clamp_x0_odd[7:5] + 4'd1, clamp_x0_odd[4:0]};

  // Column below an origin, at or past hi (column >= 8 * x0 + 255), past hi + 1
  assign even_below = u_group < {1'b0, clamp_x0_even};
  assign odd_below = u_group < {1'b0, clamp_x0_odd};
  assign even_reach = u_group_next >= x0_even_top;
  assign odd_reach = u_group_next >= x0_odd_top;
  assign even_past = u_group >= x0_even_top;
  assign odd_past = u_group >= x0_odd_top;

  // Origins 32 groups apart leave no window (lo >= hi), which clamps to hi
  assign window_split = {1'b0, clamp_x0_even} >= x0_odd_top || {1'b0, clamp_x0_odd} >= x0_even_top;
  assign window_below = even_below || odd_below;
  assign window_top = even_reach || odd_reach || window_split;
  assign window_exact = (even_reach || odd_reach) && !even_past && !odd_past && u_fraction == 8'd0;
  assign window_clamped = window_top ? !window_exact : window_below;

  // Only the low five bits of a group reach the word address
  assign x0_min_high = clamp_x0_even < clamp_x0_odd ? clamp_x0_even[4:0] : clamp_x0_odd[4:0];
  assign x0_max_high = clamp_x0_even < clamp_x0_odd ? clamp_x0_odd[4:0] : clamp_x0_even[4:0];

  always_comb begin
    if (window_top) begin
      x = {x0_min_high - 5'd1, 3'b110};
      wx = 9'd256;
    end else if (window_below) begin
      x = {x0_max_high, 3'b000};
      wx = 9'd0;
    end else begin
      x = u_column[7:0];
      wx = {1'b0, u_fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      clamp_window <= 1'b0;
    end else begin
      quad_valid <= clamp_valid && tap_ready;
      clamp_window <= clamp_valid && tap_ready && !clamp_transparent && window_clamped;
    end
  end

  always_ff @(posedge clk) begin
    quad_layer <= clamp_layer;
    quad_first <= clamp_first;
    quad_last <= clamp_last;
    quad_count <= clamp_count;
    quad_transparent <= clamp_transparent;
    quad_odd_row <= clamp_odd_row;
    quad_even_slot <= clamp_even_slot;
    quad_odd_slot <= clamp_odd_slot;
    quad_x <= x;
    quad_wx <= wx;
    quad_wy <= clamp_wy;
    quad_x0_even <= clamp_x0_even[4:0];
    quad_x0_odd <= clamp_x0_odd[4:0];
  end

  // Bank requests
  // Texel x of a row is word (x - 8 * x0) >> 1, so its phase is x[2:1] in both rows and only
  // the high word bits depend on the row's origin. Texel x + 1 is in the next word when x is odd.
  logic       quad_read;
  logic [1:0] phase_a;
  logic [1:0] phase_b;
  logic       carry_b;
  logic [4:0] even_word_a;
  logic [4:0] even_word_b;
  logic [4:0] odd_word_a;
  logic [4:0] odd_word_b;

  assign quad_read = quad_valid && !quad_transparent;
  assign phase_a = quad_x[2:1];
  assign phase_b = quad_x[2:1] + {1'b0, quad_x[0]};
  assign carry_b = quad_x[0] && quad_x[2:1] == 2'd3;
  assign even_word_a = quad_x[7:3] - quad_x0_even;
  assign even_word_b = even_word_a + {4'd0, carry_b};
  assign odd_word_a = quad_x[7:3] - quad_x0_odd;
  assign odd_word_b = odd_word_a + {4'd0, carry_b};

  logic [7:0]      macro_enable;
  logic [7:0]      macro_write;
  logic [7:0][7:0] macro_address;

  // A beat never meets a quad here, so the quad register's own valid selects the address and
  // the ring's fill register reaches only the enables: its fanout spans every bank.
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      if (quad_valid) begin
        macro_enable[phase] = quad_read && (phase_a == 2'(phase) || (quad_x[0] && phase_b == 2'(phase)));
        macro_enable[4 + phase] = macro_enable[phase];
        macro_write[phase] = 1'b0;
        macro_write[4 + phase] = 1'b0;
        if (phase_a == 2'(phase)) begin
          macro_address[phase] = {quad_layer, quad_even_slot, even_word_a};
          macro_address[4 + phase] = {quad_layer, quad_odd_slot, odd_word_a};
        end else begin
          macro_address[phase] = {quad_layer, quad_even_slot, even_word_b};
          macro_address[4 + phase] = {quad_layer, quad_odd_slot, odd_word_b};
        end
      end else begin
        macro_enable[phase] = fill_write && !fill_write_slot[0];
        macro_enable[4 + phase] = fill_write && fill_write_slot[0];
        macro_write[phase] = 1'b1;
        macro_write[4 + phase] = 1'b1;
        macro_address[phase] = {fill_write_slot[3], fill_write_slot[2:1], fill_write_beat};
        macro_address[4 + phase] = {fill_write_slot[3], fill_write_slot[2:1], fill_write_beat};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= macro_enable;
      bank_write <= macro_write & macro_enable;
    end
  end

  // Address pins move only for an access
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      if (macro_enable[macro])
        bank_address[macro] <= macro_address[macro];
    end
  end

  // One write data register per phase serves both parities, since a beat writes one parity.
  // It follows the ring's second fill register, which changes only with a beat of this strip.
  logic [3:0][63:0] phase_write_data;

  always_ff @(posedge clk) begin
    phase_write_data <= fill_write_data;
  end

  assign bank_write_data = {phase_write_data, phase_write_data};

  // The checks below start once the partition has been in reset. At power-up its rst_n can
  // read high for a few cycles before the top's reset reaches it, with every register random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // A fill beat always meets the bubble that its first register placed in the quad register
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (!(fill_write && quad_valid));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_layer <= 1'b0;
      request_first <= 1'b0;
      request_last <= 1'b0;
      request_count <= 3'd0;
      request_transparent <= 1'b0;
    end else begin
      request_valid <= quad_valid;
      request_layer <= quad_layer;
      request_first <= quad_first;
      request_last <= quad_last;
      request_count <= quad_count;
      request_transparent <= quad_transparent;
    end
  end

  always_ff @(posedge clk) begin
    request_phase_a <= phase_a;
    request_phase_b <= phase_b;
    request_half_a <= quad_x[0];
    request_wx <= quad_wx;
    request_wy <= quad_odd_row ? 9'd256 - quad_wy : quad_wy;
  end

  // SRAM read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_layer <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_count <= 3'd0;
      read_transparent <= 1'b0;
    end else begin
      read_valid <= request_valid;
      read_layer <= request_layer;
      read_first <= request_first;
      read_last <= request_last;
      read_count <= request_count;
      read_transparent <= request_transparent;
    end
  end

  always_ff @(posedge clk) begin
    read_phase_a <= request_phase_a;
    read_phase_b <= request_phase_b;
    read_half_a <= request_half_a;
    read_wx <= request_wx;
    read_wy <= request_wy;
  end

  // Texel selects
  // Parity 0 macros hold the even row and parity 1 macros the odd row, so the rows come out
  // in parity order. Only plain selects sit between the macros and the texel register.
  logic [63:0] even_word_first;
  logic [63:0] even_word_second;
  logic [63:0] odd_word_first;
  logic [63:0] odd_word_second;

  assign even_word_first = bank_read_data[{1'b0, read_phase_a}];
  assign even_word_second = bank_read_data[{1'b0, read_phase_b}];
  assign odd_word_first = bank_read_data[{1'b1, read_phase_a}];
  assign odd_word_second = bank_read_data[{1'b1, read_phase_b}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tex_valid <= 1'b0;
      tex_layer <= 1'b0;
      tex_first <= 1'b0;
      tex_last <= 1'b0;
      tex_count <= 3'd0;
      tex_transparent <= 1'b0;
    end else begin
      tex_valid <= read_valid;
      tex_layer <= read_layer;
      tex_first <= read_first;
      tex_last <= read_last;
      tex_count <= read_count;
      tex_transparent <= read_transparent;
    end
  end

  always_ff @(posedge clk) begin
    tex_even_a <= read_half_a ? even_word_first[63:32] : even_word_first[31:0];
    tex_even_b <= read_half_a ? even_word_second[31:0] : even_word_second[63:32];
    tex_odd_a <= read_half_a ? odd_word_first[63:32] : odd_word_first[31:0];
    tex_odd_b <= read_half_a ? odd_word_second[31:0] : odd_word_second[63:32];
    tex_wx <= read_wx;
    tex_wy <= read_wy;
  end

  assign reads_pending = clamp_valid || quad_valid || request_valid || read_valid;
  assign fetch_busy = reads_pending || tex_valid || clamp_window || fill_busy;

endmodule
