// Row prefetcher
//
// For every strip and layer we keep the next row to fetch, the free ring slots and the window
// origin. The origin and, at slice 0, the first row come from the grid points as they pass.
// A row's origin stays within 248 texels of the previous row's in its strip and layer, so the
// two rows of every quad share at least eight resident columns.
// Eligible strips and layers are served round robin, layer 0 of every strip before layer 1,
// so consecutive rows go to different partitions. A served row becomes a descriptor in the
// outstanding queue and goes out as four 8-beat bursts, each split where it would cross 4 KB.
// Read data returns in order and goes out on the fill bus with the head descriptor. Bit 0 of
// the read ID is an epoch that flips at each release of the core reset, so beats of reads
// issued before a reset are told apart and dropped. The beats still owed on each ID are
// counted through a reset, and an ID is used again only once nothing is owed on it. Register
// groups that hold between their loads run on clock gates, and a gate of a group with a reset
// is also enabled by that reset.
module slc_prefetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cold_rst_n,
  input  logic         scan_en,

  // Frame geometry, base and stride in 32-byte units
  input  logic [34:0]  frame_base [2],
  input  logic [14:0]  frame_stride [2],
  input  logic [11:0]  frame_width [2],
  input  logic [11:0]  frame_height [2],

  // Slice control
  input  logic         slice_layer1_enable,
  input  logic         slice_frame_hold,
  input  logic         slice_frame_start,
  input  logic         slice_latch,
  input  logic         slice_is_first,

  // Grid bus, u and v as floor(u) and floor(v) in texels
  input  logic         grid_valid,
  input  logic         grid_layer,
  input  logic         grid_row,
  input  logic [6:0]   grid_index,
  input  logic [11:0]  grid_u_texel,
  input  logic [11:0]  grid_v_row,
  input  logic         grid_ok,
  input  logic         grid_done,

  // Row releases, one per strip
  input  logic [7:0]   rel_valid,
  input  logic [7:0]   rel_layer,

  // AXI4 read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic         axi_rid_epoch,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,

  // Fill bus
  output logic         fill_valid,
  output logic [2:0]   fill_strip,
  output logic         fill_layer,
  output logic [10:0]  fill_row,
  output logic [4:0]   fill_beat,
  output logic [7:0]   fill_x0,
  output logic [255:0] fill_data,

  output logic         axi_error,
  output logic         idle,
  output logic         busy,
  output logic [7:0]   strip_pending
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_LOAD,
    ENGINE_MULTIPLY,
    ENGINE_OFFSET,
    ENGINE_BASE,
    ENGINE_ISSUE
  } engine_t;

  // Local copies of the core reset, the slice control and the frame geometry
  logic         local_rst_n;
  logic         frame_clk;
  logic [34:0]  base [2];
  logic [14:0]  stride [2];
  logic [11:0]  width [2];
  logic [11:0]  height [2];
  logic         layer1_enable;
  logic         frame_hold;
  logic         frame_start;
  logic         grid_clear;
  logic         slice_first;
  logic         engine_idle;

  // Limits per layer
  logic [7:0]   x0_limit [2];
  logic [10:0]  row_limit [2];

  // Grid watch
  logic [3:0]   point_strip;
  logic         point_shared;
  logic signed [12:0] point_u_guard;
  logic signed [9:0]  point_u_block;
  logic         point_v_negative;
  logic [10:0]  point_v_floor;
  logic         watch_valid;
  logic         watch_layer;
  logic         watch_row;
  logic [3:0]   watch_strip;
  logic         watch_shared;
  logic [7:0]   watch_u;
  logic [10:0]  watch_v;
  logic         done_delay;
  logic         commit;

  // State per strip and layer, index 8l + p
  logic [7:0]   pair_x0 [16];
  logic [7:0]   pair_sent_x0 [16];
  logic [15:0]  pair_sent;
  logic [11:0]  pair_next_y [16];
  logic [15:0]  eligible;

  // Round robin
  logic [3:0]   last_pick;
  logic [15:0]  upper;
  logic [3:0]   pick;

  // Row engine
  engine_t      state;
  logic [3:0]   pick_index;
  logic [15:0]  serve;
  logic [2:0]   row_strip;
  logic         row_layer;
  logic [11:0]  row_y;
  logic [7:0]   row_x0;
  logic [34:0]  row_base;
  logic [14:0]  multiplicand;
  logic [3:0]   multiply_count;
  logic [25:0]  product;
  logic [25:0]  offset;
  logic [34:0]  burst_address;
  logic [1:0]   burst_number;
  logic         second_part;
  logic         crossing;
  logic         burst_step;
  logic         ar_free;
  logic         ar_load;
  logic [34:0]  ar_address_next;
  logic [7:0]   ar_length_next;

  // Row engine clocks
  logic         read_clk;
  logic         row_y_clk;
  logic         row_x0_clk;
  logic         multiply_clk;
  logic         offset_clk;
  logic         burst_clk;

  // Epoch, beats owed per ID and address channel
  logic         epoch;
  logic         core_running;
  logic         requested;
  logic         returned;
  logic         returned_id;
  logic [8:0]   owed [2];
  logic         fresh;
  logic         ar_epoch;
  logic [34:0]  ar_address;
  logic         ar_clk;

  // Outstanding rows
  logic [2:0]   queue_strip [8];
  logic         queue_layer [8];
  logic [10:0]  queue_row [8];
  logic [7:0]   queue_x0 [8];
  logic [7:0]   queue_valid;
  logic [3:0]   queue_count_next;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   queue_count;
  logic         push;
  logic         pop;
  logic [4:0]   beat_count;
  logic         beat;
  logic         queue_open;

  // The scheduler and the register file sit far along the spine, so their pulses and
  // settings are registered here and act one cycle later. Grid points come many cycles after
  // a latch or a frame start. The geometry is taken at the frame start, when the engine is
  // held and idle, so every row of a frame is fetched with that frame's geometry.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      layer1_enable <= 1'b1;
      frame_hold <= 1'b0;
      frame_start <= 1'b0;
      grid_clear <= 1'b0;
      slice_first <= 1'b0;
    end else begin
      layer1_enable <= slice_layer1_enable;
      frame_hold <= slice_frame_hold;
      frame_start <= slice_frame_start;
      grid_clear <= slice_latch;
      slice_first <= slice_is_first;
    end
  end

  slc_icg u_frame_gate (
    .clk         (clk),
    .enable      (!local_rst_n || frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!local_rst_n) begin
      for (int l = 0; l < 2; l++) begin
        base[l] <= 35'd0;
        stride[l] <= 15'd256;
        width[l] <= 12'd1920;
        height[l] <= 12'd1920;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        base[l] <= frame_base[l];
        stride[l] <= frame_stride[l];
        width[l] <= frame_width[l];
        height[l] <= frame_height[l];
      end
    end
  end

  // Limits of the window origin (8-texel units) and of the first row
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      x0_limit[l] <= 8'((width[l] - 12'd256) >> 3);
      row_limit[l] <= 11'(height[l] - 12'd2);
    end
  end

  // Grid point to strip: point i belongs to strip i / 15, and also to strip i / 15 - 1 when
  // it is a multiple of 15
  always_comb begin
    point_strip = 4'd0;
    point_shared = 1'b0;
    for (int s = 1; s <= 8; s++) begin
      if (grid_index >= 7'(15 * s))
        point_strip = 4'(s);
      if (grid_index == 7'(15 * s))
        point_shared = 1'b1;
    end
  end

  // Origin of each point, (floor(u) - 4) / 8 with the guard of 4 texels. Clamping each point
  // first gives the clamp of the least value, since both steps are monotonic.
  assign point_u_guard = $signed({grid_u_texel[11], grid_u_texel}) - 13'sd4;
  assign point_u_block = 10'(point_u_guard >>> 3);
  assign point_v_negative = grid_v_row[11];
  assign point_v_floor = grid_v_row[10:0];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      watch_valid <= 1'b0;
      done_delay <= 1'b0;
      commit <= 1'b0;
    end else begin
      watch_valid <= grid_valid && grid_ok;
      done_delay <= grid_done;
      commit <= done_delay;
    end
  end

  always_ff @(posedge clk) begin
    watch_layer <= grid_layer;
    watch_row <= grid_row;
    watch_strip <= point_strip;
    watch_shared <= point_shared;

    if (point_u_block < 10'sd0)
      watch_u <= 8'd0;
    else if (point_u_block > $signed({2'b00, x0_limit[grid_layer]}))
      watch_u <= x0_limit[grid_layer];
    else
      watch_u <= point_u_block[7:0];

    if (point_v_negative)
      watch_v <= 11'd0;
    else if (point_v_floor > row_limit[grid_layer])
      watch_v <= row_limit[grid_layer];
    else
      watch_v <= point_v_floor;
  end

  // Per strip and layer
  for (genvar k = 0; k < 16; k++) begin : g_pair
    localparam logic [3:0] STRIP = 4'(k % 8);
    localparam logic       LAYER = 1'(k / 8);

    logic        hit;
    logic        released;
    logic        served;
    logic        first_row;
    logic        u_clk;
    logic        v_clk;
    logic        x0_clk;
    logic        next_y_clk;
    logic        free_clk;
    logic [7:0]  u_min;
    logic        u_ok;
    logic [10:0] v_min;
    logic        v_ok;
    logic [7:0]  x0;
    logic [11:0] next_y;
    // Free slots can pass 8 when a walker releases rows that were never fetched, which it does
    // when its rows jump ahead, and every such row is still fetched in turn
    logic [11:0] free;
    logic        more;

    assign hit = watch_valid && watch_layer == LAYER
                 && (watch_strip == STRIP || (watch_shared && watch_strip == STRIP + 4'd1));
    assign released = rel_valid[k % 8] && rel_layer[k % 8] == LAYER;
    assign served = serve[k];
    assign eligible[k] = free != 12'd0 && more && (LAYER == 1'b0 || layer1_enable);

    assign first_row = commit && slice_first;

    // Least clamped u of all points, least clamped v of grid row 0. A minimum is loaded only
    // when it falls, or at the first point after a clear, when it still holds its clear value.
    slc_icg u_u_gate (
      .clk         (clk),
      .enable      (!local_rst_n || grid_clear || (hit && (watch_u < u_min || !u_ok))),
      .test_enable (scan_en),
      .gated_clk   (u_clk)
    );

    always_ff @(posedge u_clk) begin
      if (!local_rst_n || grid_clear) begin
        u_min <= 8'hFF;
        u_ok <= 1'b0;
      end else begin
        u_min <= watch_u;
        u_ok <= 1'b1;
      end
    end

    slc_icg u_v_gate (
      .clk         (clk),
      .enable      (!local_rst_n || grid_clear
                    || (hit && !watch_row && (watch_v < v_min || !v_ok))),
      .test_enable (scan_en),
      .gated_clk   (v_clk)
    );

    always_ff @(posedge v_clk) begin
      if (!local_rst_n || grid_clear) begin
        v_min <= 11'h7FF;
        v_ok <= 1'b0;
      end else begin
        v_min <= watch_v;
        v_ok <= 1'b1;
      end
    end

    // Window origin and next row, both held through a frame start
    slc_icg u_x0_gate (
      .clk         (clk),
      .enable      (!local_rst_n || (!frame_start && commit && u_ok)),
      .test_enable (scan_en),
      .gated_clk   (x0_clk)
    );

    always_ff @(posedge x0_clk) begin
      if (!local_rst_n)
        x0 <= 8'd0;
      else
        x0 <= u_min;
    end

    slc_icg u_next_y_gate (
      .clk         (clk),
      .enable      (!local_rst_n || (!frame_start && (first_row || served))),
      .test_enable (scan_en),
      .gated_clk   (next_y_clk)
    );

    always_ff @(posedge next_y_clk) begin
      if (!local_rst_n)
        next_y <= 12'd0;
      else if (first_row)
        next_y <= v_ok ? {1'b0, v_min} : 12'd0;
      else
        next_y <= row_y + 12'd1;
    end

    assign pair_x0[k] = x0;
    assign pair_next_y[k] = next_y;

    // Origin of the pair's last requested row in this frame
    logic       sent_clk;
    logic [7:0] sent_x0;
    logic       sent;

    slc_icg u_sent_gate (
      .clk         (clk),
      .enable      (!local_rst_n || frame_start || (state == ENGINE_OFFSET && pick_index == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (sent_clk)
    );

    always_ff @(posedge sent_clk) begin
      if (!local_rst_n || frame_start) begin
        sent <= 1'b0;
      end else begin
        sent <= 1'b1;
        sent_x0 <= row_x0;
      end
    end

    assign pair_sent_x0[k] = sent_x0;
    assign pair_sent[k] = sent;

    // Free slots, which a release or a request moves
    slc_icg u_free_gate (
      .clk         (clk),
      .enable      (!local_rst_n || frame_start || first_row || released || served),
      .test_enable (scan_en),
      .gated_clk   (free_clk)
    );

    always_ff @(posedge free_clk) begin
      if (!local_rst_n || frame_start) begin
        free <= 12'd0;
        more <= 1'b0;
      end else if (first_row) begin
        free <= 12'd8;
        more <= 1'b1;
      end else begin
        free <= free + {11'd0, released} - {11'd0, served};
        if (served)
          more <= row_y + 12'd1 != height[LAYER];
      end
    end
  end

  // Round robin over 8l + p, starting after the last pair served. Consecutive rows then go to
  // different strips, which keeps the fill runs of one strip short.
  always_comb begin
    upper = eligible & ~((16'd2 << last_pick) - 16'd1);
    pick = 4'd0;
    if (upper != 16'd0) begin
      for (int k = 15; k >= 0; k--) begin
        if (upper[k])
          pick = 4'(k);
      end
    end else begin
      for (int k = 15; k >= 0; k--) begin
        if (eligible[k])
          pick = 4'(k);
      end
    end
  end

  // Burst split at 4 KB: a burst from beat b crosses when b mod 128 is above 120
  assign crossing = burst_address[6:3] == 4'hF && burst_address[2:0] != 3'd0;

  // The address register is loaded only when empty, so arready reaches nothing but arvalid.
  // Nothing is loaded in reset, and after a reset only once the new ID owes no beats.
  assign ar_free = !axi_arvalid && fresh;
  assign ar_load = state == ENGINE_ISSUE && ar_free && local_rst_n;

  always_comb begin
    if (second_part) begin
      ar_address_next = {burst_address[34:7] + 28'd1, 7'd0};
      ar_length_next = {5'd0, burst_address[2:0] - 3'd1};
    end else begin
      ar_address_next = burst_address;
      ar_length_next = crossing ? {5'd0, 3'd7 - burst_address[2:0]} : 8'd7;
    end
  end

  // Row engine: pick, read the pair, form base + y * stride + x0, issue the bursts
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state <= ENGINE_IDLE;
      last_pick <= 4'd15;
      serve <= 16'd0;
    end else begin
      serve <= 16'd0;
      case (state)
        ENGINE_IDLE: begin
          if (!frame_hold && !frame_start && eligible != 16'd0 && queue_count != 4'd8) begin
            pick_index <= pick;
            last_pick <= pick;
            state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          serve <= 16'd1 << pick_index;
          state <= ENGINE_LOAD;
        end
        ENGINE_LOAD: begin
          state <= ENGINE_MULTIPLY;
        end
        ENGINE_MULTIPLY: begin
          if (multiply_count == 4'd10)
            state <= ENGINE_OFFSET;
        end
        ENGINE_OFFSET: begin
          state <= ENGINE_BASE;
        end
        ENGINE_BASE: begin
          state <= ENGINE_ISSUE;
        end
        ENGINE_ISSUE: begin
          if (ar_free && !(crossing && !second_part) && burst_number == 2'd3)
            state <= ENGINE_IDLE;
        end
        default: state <= ENGINE_IDLE;
      endcase
    end
  end

  // The pair index holds from the pick until the engine is idle again
  assign row_strip = pick_index[2:0];
  assign row_layer = pick_index[3];

  // Row, origin, base and stride of the picked pair
  slc_icg u_read_gate (
    .clk         (clk),
    .enable      (state == ENGINE_READ),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    row_base <= base[row_layer];
    multiplicand <= stride[row_layer];
  end

  // The row is queued in the cycle after the read, so the multiply then shifts it out as the
  // multiplier
  slc_icg u_row_y_gate (
    .clk         (clk),
    .enable      (state == ENGINE_READ || state == ENGINE_MULTIPLY),
    .test_enable (scan_en),
    .gated_clk   (row_y_clk)
  );

  always_ff @(posedge row_y_clk) begin
    if (state == ENGINE_READ)
      row_y <= pair_next_y[pick_index];
    else
      row_y <= row_y << 1;
  end

  // An origin from an earlier frame may lie past a narrower layer. It is clamped as it is
  // read, so the queued origin that goes out with the beats is the one that forms the address.
  // In the next cycle, as the row is queued, it is clamped to 31 units (248 texels) either
  // side of the previous row's origin: rows fetched in different slices may have origins 256
  // texels or more apart, and a quad then would have no column resident in both of its rows.
  // The bounds are registered at the read, and the queue takes the clamped value itself,
  // since the origin register holds it only a cycle later.
  logic [7:0] picked_x0;
  logic [7:0] chain_x0;
  logic [7:0] chain_low;
  logic [8:0] chain_high;
  logic       chain_on;
  logic [7:0] chain_low_q;
  logic [8:0] chain_high_q;
  logic [7:0] chained_x0;

  assign picked_x0 = pair_x0[pick_index];
  assign chain_x0 = pair_sent_x0[pick_index];
  assign chain_low = chain_x0 > 8'd31 ? chain_x0 - 8'd31 : 8'd0;
  assign chain_high = {1'b0, chain_x0} + 9'd31;

  always_comb begin
    if (chain_on && row_x0 < chain_low_q)
      chained_x0 = chain_low_q;
    else if (chain_on && {1'b0, row_x0} > chain_high_q)
      chained_x0 = chain_high_q[7:0];
    else
      chained_x0 = row_x0;
  end

  slc_icg u_row_x0_gate (
    .clk         (clk),
    .enable      (state == ENGINE_READ || state == ENGINE_LOAD),
    .test_enable (scan_en),
    .gated_clk   (row_x0_clk)
  );

  always_ff @(posedge row_x0_clk) begin
    if (state == ENGINE_LOAD) begin
      row_x0 <= chained_x0;
    end else begin
      if (picked_x0 > x0_limit[row_layer])
        row_x0 <= x0_limit[row_layer];
      else
        row_x0 <= picked_x0;
      chain_on <= pair_sent[pick_index];
      chain_low_q <= chain_low;
      chain_high_q <= chain_high;
    end
  end

  // Shift and add, one multiplier bit per cycle from the top
  slc_icg u_multiply_gate (
    .clk         (clk),
    .enable      (state == ENGINE_LOAD || state == ENGINE_MULTIPLY),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (state == ENGINE_LOAD) begin
      multiply_count <= 4'd0;
      product <= 26'd0;
    end else begin
      product <= {product[24:0], 1'b0} + (row_y[10] ? {11'd0, multiplicand} : 26'd0);
      multiply_count <= multiply_count + 4'd1;
    end
  end

  slc_icg u_offset_gate (
    .clk         (clk),
    .enable      (state == ENGINE_OFFSET),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset <= product + {18'd0, row_x0};
  end

  // Bursts: the first part of a split burst leaves the address for the second
  assign burst_step = state == ENGINE_ISSUE && ar_free && !(crossing && !second_part);

  slc_icg u_burst_gate (
    .clk         (clk),
    .enable      (state == ENGINE_BASE || burst_step),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (state == ENGINE_BASE) begin
      burst_address <= row_base + {9'd0, offset};
      burst_number <= 2'd0;
    end else begin
      burst_address <= burst_address + 35'd8;
      burst_number <= burst_number + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_BASE)
      second_part <= 1'b0;
    else if (state == ENGINE_ISSUE && ar_free)
      second_part <= crossing && !second_part;
  end

  // Epoch: flips at each release of the core reset, cleared only at a cold start
  always_ff @(posedge clk) begin
    if (!cold_rst_n) begin
      epoch <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_running <= local_rst_n;
      if (local_rst_n && !core_running)
        epoch <= !epoch;
    end
  end

  // Beats owed per ID, from the load of a request until its beats have returned. A request is
  // counted from the address register in the cycle after its load, when no other load can
  // come, and a beat a cycle after its handshake, so the late AXI inputs reach a register only.
  always_ff @(posedge clk) begin
    if (!cold_rst_n) begin
      requested <= 1'b0;
      returned <= 1'b0;
    end else begin
      requested <= ar_load;
      returned <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    returned_id <= axi_rid_epoch;
  end

  for (genvar id = 0; id < 2; id++) begin : g_owed
    logic [8:0] loaded;

    assign loaded = requested && ar_epoch == 1'(id) ? {6'd0, axi_arlen[2:0]} + 9'd1 : 9'd0;

    always_ff @(posedge clk) begin
      if (!cold_rst_n)
        owed[id] <= 9'd0;
      else
        owed[id] <= owed[id] + loaded - {8'd0, returned && returned_id == 1'(id)};
    end
  end

  // Two resets close together give the same epoch again. Its ID is taken for new reads, and
  // its beats for the fill bus, only once every read issued with it before has returned.
  always_ff @(posedge clk) begin
    if (!local_rst_n || !core_running)
      fresh <= 1'b0;
    else if (owed[epoch] == 9'd0)
      fresh <= 1'b1;
  end

  // Address channel: a request being offered survives a core reset until it is accepted
  always_ff @(posedge clk) begin
    if (!cold_rst_n)
      axi_arvalid <= 1'b0;
    else if (ar_load)
      axi_arvalid <= 1'b1;
    else if (axi_arready)
      axi_arvalid <= 1'b0;
  end

  slc_icg u_ar_gate (
    .clk         (clk),
    .enable      (!cold_rst_n || ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (!cold_rst_n) begin
      ar_epoch <= 1'b0;
      ar_address <= 35'd0;
      axi_arlen <= 8'd0;
    end else begin
      ar_epoch <= epoch;
      ar_address <= ar_address_next;
      axi_arlen <= ar_length_next;
    end
  end

  assign axi_arid = {3'b000, ar_epoch};
  assign axi_araddr = {ar_address, 5'd0};

  // Outstanding rows, in request order
  assign push = serve != 16'd0;
  // A beat is taken into the fill register as it arrives and counted in the next cycle, so the
  // late AXI inputs reach only that register. A row still owes beats if the queue stays
  // nonempty after the count of the beat before.
  assign queue_open = queue_count_next != 4'd0;
  assign beat = axi_rvalid && axi_rready && axi_rid_epoch == epoch && fresh && queue_open;
  assign pop = fill_valid && beat_count == 5'd31;

  always_comb begin
    case ({push, pop})
      2'b10: queue_count_next = queue_count + 4'd1;
      2'b01: queue_count_next = queue_count - 4'd1;
      default: queue_count_next = queue_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
      beat_count <= 5'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      queue_count <= queue_count_next;
      if (fill_valid)
        beat_count <= beat_count + 5'd1;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [2:0]  position;
    logic        entry_clk;
    logic [2:0]  entry_strip;
    logic        entry_layer;
    logic [10:0] entry_row;
    logic [7:0]  entry_x0;

    assign position = 3'(e) - read_pointer;
    assign queue_valid[e] = {1'b0, position} < queue_count;

    slc_icg u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_strip <= row_strip;
      entry_layer <= row_layer;
      entry_row <= row_y[10:0];
      entry_x0 <= chained_x0;
    end

    assign queue_strip[e] = entry_strip;
    assign queue_layer[e] = entry_layer;
    assign queue_row[e] = entry_row;
    assign queue_x0[e] = entry_x0;
  end

  for (genvar p = 0; p < 8; p++) begin : g_strip_pending
    logic [7:0] match;

    for (genvar e = 0; e < 8; e++) begin : g_match
      assign match[e] = queue_valid[e] && queue_strip[e] == 3'(p);
    end

    assign strip_pending[p] = match != 8'd0;
  end

  // Read data to the fill bus; beats with an error response are written as zeros
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fill_valid <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      fill_valid <= beat;
      axi_error <= beat && axi_rresp != 2'b00;
    end
  end

  // Falls at the first edge of a core reset
  always_ff @(posedge clk) begin
    if (!rst_n || !local_rst_n)
      axi_rready <= 1'b0;
    else
      axi_rready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    fill_data <= axi_rresp != 2'b00 ? 256'd0 : axi_rdata;
  end

  // The descriptor of the beat in the fill register is the queue head until it is counted
  assign fill_strip = queue_strip[read_pointer];
  assign fill_layer = queue_layer[read_pointer];
  assign fill_row = queue_row[read_pointer];
  assign fill_x0 = queue_x0[read_pointer];
  assign fill_beat = beat_count;

  // The hold reaches the engine a cycle after the scheduler raised it, so the scheduler sees
  // the engine idle only once the hold is in place here.
  assign engine_idle = state == ENGINE_IDLE && queue_count == 4'd0 && !axi_arvalid;
  assign idle = engine_idle && frame_hold;
  // The clock also runs while beats are owed, so that stale beats after a reset are counted
  assign busy = !engine_idle || eligible != 16'd0 || fill_valid || axi_error || watch_valid || done_delay || commit
                || owed[0] != 9'd0 || owed[1] != 9'd0;

endmodule
