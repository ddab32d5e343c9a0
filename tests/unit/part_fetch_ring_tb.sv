// Unit test of part_ring and part_fetch: bank map, three-cycle fetch, fill bursts, residency

module part_fetch_ring_tb;

  localparam logic [2:0] STRIP = 3'd5;
  localparam int WIDTH0 = 1000;
  localparam int WIDTH1 = 2048;
  localparam int TIMEOUT_CYCLES = 200000;

  logic clk;
  logic rst_n;

  // Partition inputs
  logic [2:0]   strip_id;
  logic         frame_start;
  logic         fill_valid;
  logic [2:0]   fill_strip;
  logic         fill_layer;
  logic [10:0]  fill_row;
  logic [4:0]   fill_beat;
  logic [7:0]   fill_x0;
  logic [255:0] fill_data;
  logic [11:0]  cfg_width0;
  logic [11:0]  cfg_width1;

  // Walker side
  logic         release_valid;
  logic         release_layer;
  logic [10:0]  range_qmin0;
  logic [10:0]  range_qmax0;
  logic [10:0]  range_qmin1;
  logic [10:0]  range_qmax1;
  logic         tap_valid;
  logic         tap_ready;
  logic         tap_layer;
  logic [21:0]  tap_u;
  logic [21:0]  tap_v;
  logic         tap_first;
  logic         tap_last;
  logic [2:0]   tap_count;
  logic         tap_transparent;

  // Between the units
  logic             fill_hold;
  logic             fill_write;
  logic [3:0]       fill_write_slot;
  logic [4:0]       fill_write_beat;
  logic [255:0]     fill_write_data;
  logic             fill_busy;
  logic [15:0][7:0] slot_x0;
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_address;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][63:0] bank_read_data;

  // Outputs
  logic [10:0]  ring_base0;
  logic [10:0]  ring_base1;
  logic [11:0]  ring_filled0;
  logic [11:0]  ring_filled1;
  logic         ring_known0;
  logic         ring_known1;
  logic         rel_valid;
  logic         rel_layer;
  logic         tex_valid;
  logic         tex_layer;
  logic         tex_first;
  logic         tex_last;
  logic [2:0]   tex_count;
  logic         tex_transparent;
  logic [31:0]  tex_even_a;
  logic [31:0]  tex_even_b;
  logic [31:0]  tex_odd_a;
  logic [31:0]  tex_odd_b;
  logic [8:0]   tex_wx;
  logic [8:0]   tex_wy;
  logic         clamp_window;
  logic         reads_pending;
  logic         fetch_busy;

  part_ring u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .strip_id        (strip_id),
    .frame_start     (frame_start),
    .fill_valid      (fill_valid),
    .fill_strip      (fill_strip),
    .fill_layer      (fill_layer),
    .fill_row        (fill_row),
    .fill_beat       (fill_beat),
    .fill_x0         (fill_x0),
    .fill_data       (fill_data),
    .fill_hold       (fill_hold),
    .fill_write      (fill_write),
    .fill_write_slot (fill_write_slot),
    .fill_write_beat (fill_write_beat),
    .fill_write_data (fill_write_data),
    .fill_busy       (fill_busy),
    .slot_x0         (slot_x0),
    .ring_base0      (ring_base0),
    .ring_base1      (ring_base1),
    .ring_filled0    (ring_filled0),
    .ring_filled1    (ring_filled1),
    .ring_known0     (ring_known0),
    .ring_known1     (ring_known1),
    .release_valid   (release_valid),
    .release_layer   (release_layer),
    .rel_valid       (rel_valid),
    .rel_layer       (rel_layer),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  part_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_width0      (cfg_width0),
    .cfg_width1      (cfg_width1),
    .tap_valid       (tap_valid),
    .tap_ready       (tap_ready),
    .tap_layer       (tap_layer),
    .tap_u           (tap_u),
    .tap_v           (tap_v),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_count       (tap_count),
    .tap_transparent (tap_transparent),
    .range_qmin0     (range_qmin0),
    .range_qmax0     (range_qmax0),
    .range_qmin1     (range_qmin1),
    .range_qmax1     (range_qmax1),
    .fill_hold       (fill_hold),
    .fill_write      (fill_write),
    .fill_write_slot (fill_write_slot),
    .fill_write_beat (fill_write_beat),
    .fill_write_data (fill_write_data),
    .fill_busy       (fill_busy),
    .slot_x0         (slot_x0),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .tex_valid       (tex_valid),
    .tex_layer       (tex_layer),
    .tex_first       (tex_first),
    .tex_last        (tex_last),
    .tex_count       (tex_count),
    .tex_transparent (tex_transparent),
    .tex_even_a      (tex_even_a),
    .tex_even_b      (tex_even_b),
    .tex_odd_a       (tex_odd_a),
    .tex_odd_b       (tex_odd_b),
    .tex_wx          (tex_wx),
    .tex_wy          (tex_wy),
    .clamp_window    (clamp_window),
    .reads_pending   (reads_pending),
    .fetch_busy      (fetch_busy)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // Stimulus records
  typedef struct {
    bit       layer;
    int       u;
    int       v;
    bit       first;
    bit       last;
    bit [2:0] count;
    bit       transparent;
  } tap_t;

  typedef struct {
    bit           frame;
    bit           valid;
    bit [2:0]     strip;
    bit           layer;
    int           row;
    int           beat;
    int           x0;
    bit [255:0]   data;
  } beat_t;

  typedef struct {
    tap_t        tap;
    int          x;
    int          y;
    int          wx;
    int          wy;
    bit          clamped;
    bit [31:0]   even_a;
    bit [31:0]   even_b;
    bit [31:0]   odd_a;
    bit [31:0]   odd_b;
    bit [7:0]    enable;
    bit [7:0][7:0] address;
  } expect_t;

  typedef struct {
    bit         layer;
    int         row;
    int         beat;
    bit [255:0] data;
    int         edge_at;
  } write_t;

  typedef struct {
    int kind;
    int layer;
    int edge_at;
    int value;
  } change_t;

  // Ring contents as the test filled it
  int model_row [2][8];
  int model_x0 [2][8];
  int model_epoch [2][8];
  int qmin [2];
  int qmax [2];
  int width [2];
  int epoch;
  bit window_wraps;

  // Queues between the sequence, the driver and the monitor
  tap_t    tap_source [$];
  beat_t   beat_source [$];
  int      release_source [$];
  expect_t expected [$];
  int      quad_edge [$];
  write_t  writes_expected [$];
  // Expected moves of known, base and filled for each layer
  localparam int KNOWN = 0;
  localparam int BASE = 1;
  localparam int FILLED = 2;
  change_t changes [$];
  int      hold_edges [int];
  int      release_edges [int];
  int      last_beat_edges [int];
  int      tap_gap_percent;

  // Counters
  int edges;
  int errors;
  int taps_accepted;
  int quads_seen;
  int requests_seen;
  int texels_seen;
  int writes_seen;
  int beats_sent;
  int clamps_seen;
  int clamps_expected;
  int latency_min;
  int latency_max;
  int words_checked;
  int residency_checks;
  int releases_seen;
  int bubbles_seen;
  int holds_checked;

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  // As the specification defines it, so an empty range gives its high end
  function automatic int clamp(int value, int low, int high);
    return min2(max2(value, low), high);
  endfunction

  // A texel names its frame, layer, row and column, so any misplaced word shows
  function automatic bit [31:0] texel(int texel_epoch, bit layer, int row, int column);
    return {8'(texel_epoch), layer, 11'(row), 12'(column)};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edges, message);
  endfunction

  // Texel as the ring holds it. Only rows whose origins are 32 groups or more apart (no common
  // window) give a column outside a row, and the ring then reads it modulo the row's 256 texels.
  function automatic bit [31:0] ring_texel(bit layer, int row, int column);
    int slot = row & 7;
    int origin = 8 * model_x0[layer][slot];
    bit outside = column < origin || column > origin + 255;
    if (model_row[layer][slot] != row || (outside && !window_wraps))
      fail($sformatf("test reads layer %0d row %0d column %0d outside the ring", layer, row, column));
    return texel(model_epoch[layer][slot], layer, row, origin + ((column - origin) & 255));
  endfunction

  // Reference fetch, written from the specification's formulas
  function automatic expect_t expect_tap(tap_t tap);
    expect_t e;
    int vc;
    int wy0;
    int x0a;
    int x0b;
    int low;
    int high;
    int ui;
    int uc;
    int even_row;
    int odd_row;
    bit layer = tap.layer;

    e.tap = tap;
    vc = clamp(tap.v, 256 * qmin[layer], 256 * (qmax[layer] + 1));
    e.y = min2(vc >>> 8, qmax[layer]);
    wy0 = vc - 256 * e.y;
    x0a = 8 * model_x0[layer][e.y & 7];
    x0b = 8 * model_x0[layer][(e.y + 1) & 7];
    low = max2(x0a, x0b);
    high = min2(x0a, x0b) + 255;
    ui = clamp(tap.u, 0, 256 * (width[layer] - 1));
    uc = clamp(ui, 256 * low, 256 * high);
    e.clamped = uc != ui && !tap.transparent;
    e.x = min2(uc >>> 8, high - 1);
    e.wx = uc - 256 * e.x;
    e.wy = (e.y & 1) != 0 ? 256 - wy0 : wy0;

    even_row = (e.y & 1) != 0 ? e.y + 1 : e.y;
    odd_row = (e.y & 1) != 0 ? e.y : e.y + 1;
    e.enable = '0;
    e.address = '0;
    if (!tap.transparent) begin
      e.even_a = ring_texel(layer, even_row, e.x);
      e.even_b = ring_texel(layer, even_row, e.x + 1);
      e.odd_a = ring_texel(layer, odd_row, e.x);
      e.odd_b = ring_texel(layer, odd_row, e.x + 1);

      // Macros and addresses from the bank map, per texel of the quad
      for (int parity = 0; parity < 2; parity++) begin
        int row = parity == 0 ? even_row : odd_row;
        int origin = 8 * model_x0[layer][row & 7];
        for (int column = e.x; column <= e.x + 1; column++) begin
          int word = (column - origin) >> 1;
          int macro = parity * 4 + (word & 3);
          e.enable[macro] = 1'b1;
          e.address[macro] = {layer, 2'((row >> 1) & 3), 5'(word >> 2)};
        end
      end
    end
    return e;
  endfunction

  function automatic bit [63:0] peek(int macro, int address);
    case (macro)
      0: return u_ring.u_bank0.u_macro.mem[address];
      1: return u_ring.u_bank1.u_macro.mem[address];
      2: return u_ring.u_bank2.u_macro.mem[address];
      3: return u_ring.u_bank3.u_macro.mem[address];
      4: return u_ring.u_bank4.u_macro.mem[address];
      5: return u_ring.u_bank5.u_macro.mem[address];
      6: return u_ring.u_bank6.u_macro.mem[address];
      default: return u_ring.u_bank7.u_macro.mem[address];
    endcase
  endfunction

  // Word w of row y in layer l sits in macro {y[0], w[1:0]} at address {l, y[2:1], w[6:2]}
  function automatic bit [63:0] word_in_macros(bit layer, int row, int word);
    return peek(4 * (row & 1) + (word & 3), int'({layer, 2'((row >> 1) & 3), 5'(word >> 2)}));
  endfunction

  function automatic bit [63:0] word_expected(bit layer, int slot, int word);
    int column = 8 * model_x0[layer][slot] + 2 * word;
    int row = model_row[layer][slot];
    int texel_epoch = model_epoch[layer][slot];
    return {texel(texel_epoch, layer, row, column + 1), texel(texel_epoch, layer, row, column)};
  endfunction

  task automatic check_memories();
    for (int layer = 0; layer < 2; layer++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (model_row[layer][slot] < 0)
          continue;
        for (int word = 0; word < 128; word++) begin
          bit [63:0] actual = word_in_macros(1'(layer), model_row[layer][slot], word);
          bit [63:0] wanted = word_expected(1'(layer), slot, word);
          words_checked++;
          if (actual !== wanted)
            fail($sformatf("layer %0d row %0d word %0d holds %h, expected %h", layer,
                           model_row[layer][slot], word, actual, wanted));
        end
      end
    end
  endtask

  // Driver: inputs change just after a rising edge
  tap_t  current_tap;
  bit    presenting;
  beat_t next_beat;
  int    release_request;

  always @(posedge clk) begin
    edges++;
    if (edges > TIMEOUT_CYCLES) begin
      $display("ERROR watchdog after %0d cycles", edges);
      $display("UNIT FAIL");
      $fatal(1);
    end

    if (tap_valid && tap_ready) begin
      expected.push_back(expect_tap(current_tap));
      taps_accepted++;
      presenting = 1'b0;
    end
    if (!presenting && tap_source.size() > 0 && $urandom_range(99) >= tap_gap_percent) begin
      current_tap = tap_source.pop_front();
      presenting = 1'b1;
    end
    tap_valid <= presenting;
    tap_layer <= current_tap.layer;
    tap_u <= 22'(current_tap.u);
    tap_v <= 22'(current_tap.v);
    tap_first <= current_tap.first;
    tap_last <= current_tap.last;
    tap_count <= current_tap.count;
    tap_transparent <= current_tap.transparent;

    if (beat_source.size() > 0) begin
      next_beat = beat_source.pop_front();
      frame_start <= next_beat.frame;
      fill_valid <= next_beat.valid;
      fill_strip <= next_beat.strip;
      fill_layer <= next_beat.layer;
      fill_row <= 11'(next_beat.row);
      fill_beat <= 5'(next_beat.beat);
      fill_x0 <= 8'(next_beat.x0);
      fill_data <= next_beat.data;
      if (next_beat.valid && next_beat.strip == STRIP) begin
        beats_sent++;
        hold_edges[edges + 1] = 1;
        // A beat beside frame_start is dropped
        if (!next_beat.frame)
          expect_beat(next_beat);
      end
      if (next_beat.frame)
        expect_frame_start();
    end else begin
      frame_start <= 1'b0;
      fill_valid <= 1'b0;
      fill_strip <= 3'($urandom);
      fill_data <= {8{$urandom}};
    end

    if (release_source.size() > 0) begin
      release_request = release_source.pop_front();
      release_valid <= release_request >= 0;
      release_layer <= release_request > 0;
      if (release_request >= 0)
        expect_release(release_request);
    end else begin
      release_valid <= 1'b0;
    end
  end

  // Residency as the specification gives it, with the edges at which each value moves: the
  // beat is taken at edge e + 1, so the fill write is at the requests after e + 3 and in the
  // macros at e + 4
  bit model_known [2];
  int model_base [2];
  int model_filled [2];

  function automatic void expect_beat(beat_t beat);
    write_t write;
    write.layer = beat.layer;
    write.row = beat.row;
    write.beat = beat.beat;
    write.data = beat.data;
    write.edge_at = edges + 3;
    writes_expected.push_back(write);
    if (!model_known[beat.layer]) begin
      model_known[beat.layer] = 1'b1;
      changes.push_back('{KNOWN, int'(beat.layer), edges + 3, 1});
      if (model_base[beat.layer] != beat.row)
        changes.push_back('{BASE, int'(beat.layer), edges + 3, beat.row});
      if (model_filled[beat.layer] != beat.row)
        changes.push_back('{FILLED, int'(beat.layer), edges + 3, beat.row});
      model_base[beat.layer] = beat.row;
      model_filled[beat.layer] = beat.row;
    end
    if (beat.beat == 31) begin
      model_filled[beat.layer] = beat.row + 1;
      changes.push_back('{FILLED, int'(beat.layer), edges + 4, beat.row + 1});
      last_beat_edges[edges + 4] = beat.layer * 4096 + beat.row;
    end
  endfunction

  function automatic void expect_release(int layer);
    model_base[layer]++;
    changes.push_back('{BASE, layer, edges + 1, model_base[layer]});
    release_edges[edges + 1] = layer;
  endfunction

  function automatic void expect_frame_start();
    for (int layer = 0; layer < 2; layer++) begin
      if (model_known[layer])
        changes.push_back('{KNOWN, layer, edges + 2, 0});
      if (model_base[layer] != 0)
        changes.push_back('{BASE, layer, edges + 2, 0});
      if (model_filled[layer] != 0)
        changes.push_back('{FILLED, layer, edges + 2, 0});
      model_known[layer] = 1'b0;
      model_base[layer] = 0;
      model_filled[layer] = 0;
    end
  endfunction

  // Monitor: registers are read between edges
  int seen [3][2];

  function automatic void track(int kind, int layer, int actual);
    string name = kind == KNOWN ? "known" : (kind == BASE ? "base" : "filled");
    int found = -1;
    foreach (changes[index]) begin
      if (changes[index].kind == kind && changes[index].layer == layer)
        if (changes[index].edge_at < edges)
          fail($sformatf("%s%0d missed its move to %0d", name, layer, changes[index].value));
        else if (changes[index].edge_at == edges)
          found = index;
    end
    if (found >= 0) begin
      residency_checks++;
      if (actual != changes[found].value)
        fail($sformatf("%s%0d is %0d, expected %0d", name, layer, actual, changes[found].value));
      changes.delete(found);
    end else if (actual != seen[kind][layer]) begin
      fail($sformatf("%s%0d moved from %0d to %0d unexpectedly", name, layer, seen[kind][layer],
                     actual));
    end
    seen[kind][layer] = actual;
  endfunction

  // Monitor scratch
  expect_t    observed;
  write_t     write;
  bit [7:0]   write_mask;
  bit [7:0]   write_address;
  int         write_macro;
  int         latency;
  int         last_key;
  bit [63:0]  word_wanted;
  bit [63:0]  word_actual;

  always @(negedge clk) begin
    if (rst_n) begin
      // Quad register and window clamp pulse
      if (u_fetch.quad_valid) begin
        if (quads_seen >= expected.size()) begin
          fail("quad without a tap");
        end else begin
          if (clamp_window !== expected[quads_seen].clamped)
            fail($sformatf("clamp_window %b for quad %0d", clamp_window, quads_seen));
          if (expected[quads_seen].clamped)
            clamps_expected++;
        end
        quad_edge.push_back(edges);
        quads_seen++;
      end else if (clamp_window) begin
        fail("clamp_window without a quad");
      end
      if (clamp_window)
        clamps_seen++;

      // Bank requests: a quad enables the macros it reads, a fill beat the four of its parity
      if (u_fetch.request_valid) begin
        observed = expected[requests_seen];
        if (bank_enable !== observed.enable || bank_write !== 8'd0)
          fail($sformatf("quad %0d enables %b write %b, expected %b", requests_seen, bank_enable,
                         bank_write, observed.enable));
        for (int macro = 0; macro < 8; macro++) begin
          if (observed.enable[macro] && bank_address[macro] !== observed.address[macro])
            fail($sformatf("quad %0d macro %0d address %h, expected %h", requests_seen, macro,
                           bank_address[macro], observed.address[macro]));
        end
        requests_seen++;
      end
      if (bank_write != 8'd0) begin
        writes_seen++;
        if (u_fetch.request_valid || writes_expected.size() == 0) begin
          fail("fill write without its beat or beside a quad");
        end else begin
          write = writes_expected.pop_front();
          write_mask = (write.row & 1) != 0 ? 8'hf0 : 8'h0f;
          write_address = {write.layer, 2'((write.row >> 1) & 3), 5'(write.beat)};
          if (write.edge_at != edges)
            fail($sformatf("fill write at edge %0d, expected %0d", edges, write.edge_at));
          if (bank_enable !== write_mask || bank_write !== write_mask)
            fail($sformatf("fill write enables %b write %b", bank_enable, bank_write));
          for (int phase = 0; phase < 4; phase++) begin
            write_macro = 4 * (write.row & 1) + phase;
            if (bank_address[write_macro] !== write_address ||
                bank_write_data[write_macro] !== write.data[64 * phase +: 64])
              fail($sformatf("fill write macro %0d address %h", write_macro,
                             bank_address[write_macro]));
          end
        end
      end else if (!u_fetch.request_valid && bank_enable != 8'd0) begin
        fail($sformatf("macros enabled %b with no request", bank_enable));
      end

      // Texel register, three cycles after the quad register
      if (tex_valid) begin
        if (texels_seen >= quads_seen) begin
          fail("texels without a quad");
        end else begin
          observed = expected[texels_seen];
          latency = edges - quad_edge[texels_seen];
          latency_min = min2(latency_min, latency);
          latency_max = max2(latency_max, latency);
          if (tex_layer !== observed.tap.layer || tex_first !== observed.tap.first ||
              tex_last !== observed.tap.last || tex_count !== observed.tap.count ||
              tex_transparent !== observed.tap.transparent)
            fail($sformatf("texel %0d flags differ", texels_seen));
          if (!observed.tap.transparent &&
              (tex_even_a !== observed.even_a || tex_even_b !== observed.even_b ||
               tex_odd_a !== observed.odd_a || tex_odd_b !== observed.odd_b ||
               tex_wx !== 9'(observed.wx) || tex_wy !== 9'(observed.wy)))
            fail($sformatf("texel %0d (layer %0d u %0d v %0d, x %0d y %0d): %h %h %h %h wx %0d wy %0d, expected %h %h %h %h wx %0d wy %0d",
                           texels_seen, observed.tap.layer, observed.tap.u, observed.tap.v,
                           observed.x, observed.y, tex_even_a, tex_even_b, tex_odd_a, tex_odd_b,
                           tex_wx, tex_wy, observed.even_a, observed.even_b, observed.odd_a,
                           observed.odd_b, observed.wx, observed.wy));
        end
        texels_seen++;
      end

      // A tap is pending from its acceptance until its texels are registered
      if (reads_pending !== (taps_accepted > texels_seen))
        fail($sformatf("reads_pending %b with %0d taps and %0d texels", reads_pending,
                       taps_accepted, texels_seen));
      if ((reads_pending || tex_valid || fill_hold || fill_write) && !fetch_busy)
        fail("fetch_busy low with work inside");

      // The first fill register holds the taps for exactly one cycle per beat
      holds_checked++;
      if (tap_ready !== !hold_edges.exists(edges))
        fail($sformatf("tap_ready %b", tap_ready));
      if (tap_valid && !tap_ready)
        bubbles_seen++;

      // Residency registers move only where the specification says
      track(KNOWN, 0, int'(ring_known0));
      track(KNOWN, 1, int'(ring_known1));
      track(BASE, 0, int'(ring_base0));
      track(BASE, 1, int'(ring_base1));
      track(FILLED, 0, int'(ring_filled0));
      track(FILLED, 1, int'(ring_filled1));

      // A row counts as filled only once its last beat is in the macros
      if (last_beat_edges.exists(edges + 1) || last_beat_edges.exists(edges)) begin
        last_key = last_beat_edges.exists(edges) ? last_beat_edges[edges] : last_beat_edges[edges + 1];
        word_wanted = word_expected(last_key >= 4096, (last_key % 4096) & 7, 127);
        word_actual = word_in_macros(last_key >= 4096, last_key % 4096, 127);
        residency_checks++;
        if (last_beat_edges.exists(edges) && word_actual !== word_wanted)
          fail($sformatf("row %0d filled before its last word is written", last_key % 4096));
        if (last_beat_edges.exists(edges + 1) && word_actual === word_wanted)
          fail($sformatf("last word of row %0d written early", last_key % 4096));
      end

      // Release output, one cycle after the walker's request
      if (rel_valid !== release_edges.exists(edges))
        fail($sformatf("rel_valid %b", rel_valid));
      if (rel_valid) begin
        releases_seen++;
        if (rel_layer !== 1'(release_edges[edges]))
          fail("rel_layer");
      end
    end
  end

  // Sequence steps
  task automatic wait_idle();
    do
      @(posedge clk);
    while (tap_source.size() > 0 || presenting || beat_source.size() > 0 ||
           release_source.size() > 0 || fetch_busy || texels_seen != taps_accepted);
    repeat (2)
      @(posedge clk);
  endtask

  task automatic set_range(int layer, int low, int high);
    @(negedge clk);
    qmin[layer] = low;
    qmax[layer] = high;
    range_qmin0 = 11'(qmin[0]);
    range_qmax0 = 11'(qmax[0]);
    range_qmin1 = 11'(qmin[1]);
    range_qmax1 = 11'(qmax[1]);
    @(posedge clk);
  endtask

  function automatic tap_t make_tap(int layer, int u, int v);
    tap_t tap;
    tap.layer = 1'(layer);
    tap.u = u;
    tap.v = v;
    tap.first = 1'($urandom);
    tap.last = 1'($urandom);
    tap.count = 3'($urandom_range(4, 1));
    tap.transparent = $urandom_range(15) == 0;
    return tap;
  endfunction

  // Beats of one row, 32 beats in bursts of eight
  function automatic void queue_row(int layer, int row, int x0, int first_beat, int beats);
    int slot = row & 7;
    if (first_beat == 0) begin
      model_row[layer][slot] = row;
      model_x0[layer][slot] = x0;
      model_epoch[layer][slot] = epoch;
    end
    for (int beat = first_beat; beat < first_beat + beats; beat++) begin
      beat_t b;
      b.frame = 1'b0;
      b.valid = 1'b1;
      b.strip = STRIP;
      b.layer = 1'(layer);
      b.row = row;
      b.beat = beat;
      b.x0 = x0;
      for (int word = 0; word < 4; word++)
        b.data[64 * word +: 64] = word_expected(1'(layer), slot, 4 * beat + word);
      beat_source.push_back(b);
    end
  endfunction

  // A burst for another strip, which this partition must ignore
  function automatic void queue_other_strip(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      beat_t b;
      b.frame = 1'b0;
      b.valid = 1'b1;
      b.strip = 3'(int'(STRIP) + 1 + int'($urandom_range(6)));
      b.layer = 1'($urandom);
      b.row = $urandom_range(2047);
      b.beat = beat;
      b.x0 = $urandom_range(255);
      b.data = {8{$urandom}};
      beat_source.push_back(b);
    end
  endfunction

  function automatic void queue_gap(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      beat_t b;
      b.frame = 1'b0;
      b.valid = 1'b0;
      b.strip = STRIP;
      b.data = '0;
      beat_source.push_back(b);
    end
  endfunction

  // Rows of both layers interleaved burst by burst, as the prefetcher sends them
  function automatic void queue_rows(int rows0 [$], int x0s0 [$], int rows1 [$], int x0s1 [$]);
    int count = max2(rows0.size(), rows1.size());
    for (int index = 0; index < count; index++) begin
      for (int burst = 0; burst < 4; burst++) begin
        if (index < rows0.size())
          queue_row(0, rows0[index], x0s0[index], 8 * burst, 8);
        if ($urandom_range(3) == 0)
          queue_other_strip(8);
        if (index < rows1.size())
          queue_row(1, rows1[index], x0s1[index], 8 * burst, 8);
        queue_gap($urandom_range(3));
      end
    end
  endfunction

  // Every column of the window of each quad row pair, and a little beyond it
  function automatic void queue_sweep(int layer, int first_row, int last_row);
    for (int y = first_row; y <= last_row; y++) begin
      int x0a = 8 * model_x0[layer][y & 7];
      int x0b = 8 * model_x0[layer][(y + 1) & 7];
      int low = max2(x0a, x0b);
      int high = min2(x0a, x0b) + 255;
      for (int x = low - 3; x <= high + 3; x++)
        tap_source.push_back(make_tap(layer, 256 * x + $urandom_range(255), 256 * y + $urandom_range(255)));
    end
  endfunction

  // Random taps around the row range and the image, and the exact edges
  function automatic void queue_random(int count);
    for (int index = 0; index < count; index++) begin
      int layer = $urandom_range(1);
      int u = $urandom_range(256 * width[layer] + 6000) - 3000;
      int v = 256 * (qmin[layer] - 3) + $urandom_range(256 * (qmax[layer] - qmin[layer] + 7));
      tap_source.push_back(make_tap(layer, u, v));
    end
  endfunction

  function automatic void queue_edges();
    for (int layer = 0; layer < 2; layer++) begin
      int image = 256 * (width[layer] - 1);
      int us [$] = '{-2097152, -256, -1, 0, 1, 255, 256, image - 1, image, image + 1, image + 256,
                     2097151};
      int vs [$] = '{-2097152, 256 * qmin[layer] - 1, 256 * qmin[layer], 256 * (qmax[layer] + 1) - 1,
                     256 * (qmax[layer] + 1), 256 * (qmax[layer] + 1) + 1, 2097151};
      for (int y = qmin[layer]; y <= qmax[layer]; y++) begin
        int x0a = 8 * model_x0[layer][y & 7];
        int x0b = 8 * model_x0[layer][(y + 1) & 7];
        int low = 256 * max2(x0a, x0b);
        int high = 256 * (min2(x0a, x0b) + 255);
        us.push_back(low - 1);
        us.push_back(low);
        us.push_back(high - 256);
        us.push_back(high - 1);
        us.push_back(high);
        us.push_back(high + 1);
      end
      foreach (us[u]) begin
        foreach (vs[v])
          tap_source.push_back(make_tap(layer, us[u], vs[v]));
        for (int y = qmin[layer]; y <= qmax[layer]; y++)
          tap_source.push_back(make_tap(layer, us[u], 256 * y + $urandom_range(255)));
      end
    end
  endfunction

  // frame_start, optionally beside a beat of this strip
  function automatic void queue_frame_start(bit with_beat);
    beat_t b;
    b.frame = 1'b1;
    b.valid = with_beat;
    b.strip = STRIP;
    b.layer = 1'b0;
    b.row = 500;
    b.beat = 0;
    b.x0 = 3;
    b.data = '1;
    beat_source.push_back(b);
  endfunction

  task automatic release_rows(int layer, int rows);
    for (int row = 0; row < rows; row++)
      release_source.push_back(layer);
  endtask

  task automatic report(string name, int failures_before);
    $display("CHECK %-10s taps %0d texels %0d fill writes %0d words %0d residency %0d releases %0d clamps %0d: %s",
             name, taps_accepted, texels_seen, writes_seen, words_checked, residency_checks,
             releases_seen, clamps_seen, errors == failures_before ? "pass" : "FAIL");
  endtask

  initial begin
    int failures_before;
    int taps_before;
    int quads_before;
    int beats_before;
    int bubbles_before;
    int writes_before;

    void'($urandom(20240611));
    for (int layer = 0; layer < 2; layer++) begin
      for (int slot = 0; slot < 8; slot++)
        model_row[layer][slot] = -1;
      for (int kind = 0; kind < 3; kind++)
        seen[kind][layer] = 0;
    end
    width[0] = WIDTH0;
    width[1] = WIDTH1;
    epoch = 1;
    latency_min = 1000;
    latency_max = 0;
    tap_gap_percent = 0;

    rst_n = 1'b0;
    strip_id = STRIP;
    cfg_width0 = 12'(WIDTH0);
    cfg_width1 = 12'(WIDTH1);
    frame_start = 1'b0;
    fill_valid = 1'b0;
    release_valid = 1'b0;
    release_layer = 1'b0;
    tap_valid = 1'b0;
    range_qmin0 = '0;
    range_qmax0 = '0;
    range_qmin1 = '0;
    range_qmax1 = '0;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    queue_frame_start(1'b0);
    wait_idle();

    // Initial fill: eight rows of each layer, origins shared in pairs and moving between them,
    // with the right image edge in layer 0 and the left edge in layer 1
    failures_before = errors;
    tap_gap_percent = 30;
    queue_rows('{100, 101, 102, 103, 104, 105, 106, 107}, '{93, 93, 85, 85, 70, 70, 62, 62},
               '{40, 41, 42, 43, 44, 45, 46, 47}, '{0, 0, 10, 10, 31, 31, 20, 20});
    wait_idle();
    check_memories();
    report("fill", failures_before);

    // Bank map read back through quads: every texel of all sixteen rows, both parities of y,
    // window and image edge clamps
    failures_before = errors;
    set_range(0, 100, 106);
    set_range(1, 40, 46);
    queue_sweep(0, 100, 106);
    queue_sweep(1, 40, 46);
    queue_edges();
    queue_random(3000);
    wait_idle();
    report("bank map", failures_before);

    // Release two rows of layer 0 and one of layer 1, then refill their slots in bursts of
    // eight beats while quads issue every cycle
    failures_before = errors;
    release_rows(0, 2);
    release_source.push_back(-1);  // one idle cycle
    release_rows(1, 1);
    wait_idle();
    set_range(0, 102, 106);
    set_range(1, 41, 46);
    taps_before = taps_accepted;
    quads_before = quads_seen;
    beats_before = beats_sent;
    bubbles_before = bubbles_seen;
    writes_before = writes_seen;
    tap_gap_percent = 0;
    queue_random(400);
    queue_gap(20);
    queue_rows('{108, 109}, '{58, 55}, '{48}, '{24});
    queue_random(1200);
    wait_idle();
    check_memories();
    $display("CHECK burst      beats %0d written %0d, tap bubbles %0d, taps %0d quads %0d",
             beats_sent - beats_before, writes_seen - writes_before, bubbles_seen - bubbles_before,
             taps_accepted - taps_before, quads_seen - quads_before);
    if (writes_seen - writes_before != beats_sent - beats_before ||
        bubbles_seen - bubbles_before != beats_sent - beats_before ||
        quads_seen - quads_before != taps_accepted - taps_before)
      fail("burst counts");
    report("burst", failures_before);

    // The refilled rows read back, with origins that differ from row to row
    failures_before = errors;
    tap_gap_percent = 10;
    set_range(0, 102, 108);
    set_range(1, 41, 47);
    queue_sweep(0, 106, 108);
    queue_sweep(1, 46, 47);
    queue_edges();
    queue_random(1000);
    wait_idle();
    report("refill", failures_before);

    // A new frame forgets every row; a beat beside frame_start is dropped
    failures_before = errors;
    queue_frame_start(1'b1);
    wait_idle();
    epoch = 2;
    queue_rows('{7, 8, 9}, '{4, 5, 40}, '{0, 1}, '{0, 0});
    wait_idle();
    check_memories();
    set_range(0, 7, 7);
    set_range(1, 0, 0);
    queue_sweep(0, 7, 7);
    queue_sweep(1, 0, 0);
    queue_edges();
    queue_random(500);
    wait_idle();
    report("new frame", failures_before);

    // Rows 8 and 9 have no common window, so every tap clamps to its top (a case the
    // prefetcher's origins never give, checked so that the clamp follows min(max()) exactly)
    failures_before = errors;
    window_wraps = 1'b1;
    set_range(0, 8, 8);
    for (int u = 256 * 30; u < 256 * 600; u += 97)
      tap_source.push_back(make_tap(0, u, 256 * 8 + $urandom_range(255)));
    tap_source.push_back(make_tap(0, 256 * (8 * 5 + 255), 256 * 8));
    wait_idle();

    // An empty row range (qmin above qmax) gives the bottom of row qmax
    set_range(0, 9, 8);
    for (int v = 256 * 5; v < 256 * 12; v += 61)
      tap_source.push_back(make_tap(0, 256 * 100 + $urandom_range(255), v));
    wait_idle();
    window_wraps = 1'b0;
    report("no window", failures_before);

    if (beats_sent != writes_seen + 1)
      fail($sformatf("%0d beats sent for this strip, %0d written", beats_sent, writes_seen));
    if (quads_seen != taps_accepted || texels_seen != taps_accepted)
      fail($sformatf("%0d taps, %0d quads, %0d texels", taps_accepted, quads_seen, texels_seen));
    if (clamps_seen != clamps_expected || clamps_seen == 0)
      fail($sformatf("%0d window clamps counted, %0d expected", clamps_seen, clamps_expected));
    if (latency_min != 3 || latency_max != 3)
      fail($sformatf("quad to texel latency from %0d to %0d cycles", latency_min, latency_max));
    if (changes.size() != 0)
      fail("residency events left over");
    if (writes_expected.size() != 0)
      fail("fill writes left over");

    $display("CHECK summary    taps %0d, window clamps %0d, words %0d, residency %0d, releases %0d, hold cycles %0d",
             taps_accepted, clamps_seen, words_checked, residency_checks, releases_seen, holds_checked);
    if (latency_min == latency_max)
      $display("FIGURE fetch_latency %0d", latency_max);
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
      $fatal(1);
    end
  end

endmodule
