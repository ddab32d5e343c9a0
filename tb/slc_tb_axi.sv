// AXI4 read slave holding the two test images, with latency control and protocol checks
module slc_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  longint       cycle,
  input  logic         check_enable,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE = 1024;
  localparam int MOST_BEATS = 256;
  localparam int MOST_PRINTS = 12;
  localparam int MAX_ROWS = 4096;
  localparam int ROW_BEATS = 32;
  // A core reset reaches the prefetcher's own logic at the fifth clk edge after rst_n falls:
  // two synchronizer stages, the reset output register and the unit's register
  localparam int RESET_EDGES = 5;

  // Settings, changed by the bench through the tasks below
  int     latency_min;
  int     latency_max;
  int     arready_percent;
  int     gap_percent;
  bit     hold_arready;
  bit     error_enable;
  logic [31:0] error_address;
  longint base [2];
  longint stride [2];
  longint height [2];
  longint width [2];
  logic [31:0] random_state;

  // Accepted bursts, oldest first
  longint      queue_address [QUEUE];
  int          queue_length [QUEUE];
  logic [3:0]  queue_id [QUEUE];
  int          queue_generation [QUEUE];
  longint      queue_ready [QUEUE];
  int          head;
  int          tail;
  int          beat;

  // Status seen by the bench
  int     outstanding_bursts;
  int     bursts_accepted;
  int     error_beats;
  int     stale_beats_after_reset;
  int     held_over_reset;
  longint last_ar_cycle;
  longint last_beat_cycle;
  int     outstanding_beats [2];

  // Rows that the model fetches, by the byte address of their first beat. A row goes out as
  // consecutive bursts of 32 beats in all, so a row starts wherever that count does.
  logic [39:0] model_rows [MAX_ROWS];
  bit          row_taken [MAX_ROWS];
  int          row_count;
  int          row_beats;
  int          foreign_rows;

  // Epoch and the request offered when a core reset came. The generation counts core reset
  // releases; a burst takes the one in which it was first offered, and its beats are stale
  // once a later release has come.
  bit          epoch_known;
  logic        epoch;
  bit          held_pending;
  logic [56:0] held_request;
  int          generation;
  int          offer_generation;

  // Previous edge, for the handshake rules
  logic        rst_previous;
  logic        arvalid_previous;
  logic        arready_previous;
  logic [56:0] request_previous;
  int          reset_edges;
  int          fall_edges;
  int          prints;

  initial begin
    defaults();
    error_enable = 1'b0;
    error_address = '0;
    base = '{0, 0};
    stride = '{8192, 8192};
    height = '{1920, 1920};
    width = '{1920, 1920};
    head = 0;
    tail = 0;
    beat = 0;
    outstanding_bursts = 0;
    last_ar_cycle = 0;
    last_beat_cycle = 0;
    outstanding_beats = '{0, 0};
    row_count = 0;
    row_beats = 0;
    foreign_rows = 0;
    epoch_known = 1'b0;
    epoch = 1'b0;
    held_pending = 1'b0;
    held_request = '0;
    generation = 0;
    offer_generation = 0;
    rst_previous = 1'b0;
    arvalid_previous = 1'b0;
    arready_previous = 1'b0;
    request_previous = '0;
    reset_edges = 0;
    fall_edges = 0;
    errors = 0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  // Settings and counts as a run starts them, for the next test of a run
  task automatic defaults();
    latency_min = 40;
    latency_max = 40;
    arready_percent = 100;
    gap_percent = 0;
    hold_arready = 1'b0;
    random_state = 32'h1234_5678;
    bursts_accepted = 0;
    error_beats = 0;
    stale_beats_after_reset = 0;
    held_over_reset = 0;
    prints = 0;
  endtask

  task automatic set_latency(input int low, input int high);
    latency_min = low;
    latency_max = high;
  endtask

  task automatic set_traffic(input int ready_percent, input int gaps, input logic [31:0] seed);
    arready_percent = ready_percent;
    gap_percent = gaps;
    random_state = seed | 32'h1;
  endtask

  task automatic set_error(input bit enable, input logic [31:0] address);
    error_enable = enable;
    error_address = address;
  endtask

  task automatic set_layer(input int layer, input longint layer_base, input longint layer_stride,
                           input longint layer_width, input longint layer_height);
    base[layer] = layer_base;
    stride[layer] = layer_stride;
    width[layer] = layer_width;
    height[layer] = layer_height;
  endtask

  // The model's rows of the next case; returns 0 when the file does not hold exactly count rows
  function automatic bit load_rows(input string file, input int count);
    row_count = count;
    row_beats = 0;
    foreign_rows = 0;
    if (count == 0) begin
      return 1'b1;
    end
    if (count > MAX_ROWS) begin
      return 1'b0;
    end
    for (int i = 0; i < MAX_ROWS; i++) begin
      model_rows[i] = '1;
      row_taken[i] = 1'b0;
    end
    $readmemh(file, model_rows);
    return model_rows[count - 1] != '1 && (count == MAX_ROWS || model_rows[count] == '1);
  endfunction

  function automatic int rows_not_fetched();
    int count;
    count = 0;
    for (int i = 0; i < row_count; i++) begin
      count += int'(!row_taken[i]);
    end
    return count;
  endfunction

  // A row at an address the model does not fetch, or fetched more often, is counted; the
  // bench judges the counts after the case
  function automatic void take_row(input longint address);
    int layer;
    int x;
    int y;
    for (int i = 0; i < row_count; i++) begin
      if (!row_taken[i] && longint'(model_rows[i]) == address) begin
        row_taken[i] = 1'b1;
        return;
      end
    end
    foreign_rows++;
    if (foreign_rows <= MOST_PRINTS) begin
      locate(address, layer, x, y);
      $display("axi: cycle %0d: row at %h (layer %0d row %0d origin %0d) is none of the model's rows",
               cycle, address, layer, y, x);
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void complain(input string text);
    errors++;
    if (prints < MOST_PRINTS) begin
      prints++;
      $display("ERROR axi: cycle %0d: %s", cycle, text);
    end
  endfunction

  // Test texel, the same formula as the reference model
  function automatic logic [31:0] texel(input int layer, input int x, input int y);
    int alpha;
    int red;
    int green;
    int blue;
    alpha = (layer == 0) ? 255 : 128 + ((x + 2 * y) & 127);
    red = (3 * x + y + 40 * layer) & 255;
    green = (x + 5 * y) & 255;
    blue = ((x >> 1) ^ (2 * y) ^ (90 * layer)) & 255;
    return {8'(alpha), 8'((blue * alpha) >> 8), 8'((green * alpha) >> 8), 8'((red * alpha) >> 8)};
  endfunction

  // Layer and texel position of a byte address; layer -1 outside both buffers
  function automatic void locate(input longint address, output int layer, output int x, output int y);
    longint offset;
    layer = -1;
    x = 0;
    y = 0;
    for (int l = 0; l < 2; l++) begin
      if (layer < 0 && address >= base[l] && address < base[l] + height[l] * stride[l]) begin
        offset = address - base[l];
        layer = l;
        y = int'(offset / stride[l]);
        x = int'((offset % stride[l]) / 4);
      end
    end
  endfunction

  function automatic logic [255:0] beat_data(input longint address);
    int layer;
    int x;
    int y;
    logic [255:0] data;
    locate(address, layer, x, y);
    data = {8{32'hDEAD_BEEF}};
    if (layer >= 0) begin
      for (int t = 0; t < 8; t++) begin
        data[32 * t +: 32] = texel(layer, x + t, y);
      end
    end
    return data;
  endfunction

  // Port rules of one accepted request
  function automatic void check_request(input longint address, input int length, input logic [2:0] size,
                                        input logic [1:0] burst);
    int layer;
    int x;
    int y;
    if (size != 3'd5) begin
      complain($sformatf("ARSIZE %0d, expected 5", size));
    end
    if (burst != 2'd1) begin
      complain($sformatf("ARBURST %0d, expected INCR", burst));
    end
    if (length > 7) begin
      complain($sformatf("ARLEN %0d, at most 7", length));
    end
    if (address[4:0] != 0) begin
      complain($sformatf("ARADDR %h not 32-byte aligned", address));
    end
    if ((address & 4095) + 32 * (length + 1) > 4096) begin
      complain($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", address, length + 1));
    end
    for (int b = 0; b <= length; b++) begin
      locate(address + 32 * b, layer, x, y);
      if (layer < 0) begin
        complain($sformatf("read at %h lies outside both layers' buffers", address + 32 * b));
      end else if (x + 8 > width[layer]) begin
        complain($sformatf("read at %h is texel %0d of row %0d in layer %0d, beyond its width %0d",
                           address + 32 * b, x, y, layer, width[layer]));
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [56:0] request;
    logic        accepted;
    logic        present;
    logic        stale;
    longint      address;

    request = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
    reset_edges = rst_n ? 0 : reset_edges + 1;
    fall_edges = !rst_n && rst_previous ? 1 : fall_edges + (fall_edges > 0);

    // Both resets together clear the epoch and the offered request. The fabric is in reset with
    // the block then, so its bursts are dropped, and ARVALID must be low once the reset has
    // reached the prefetcher.
    if (!rst_n && !reg_rst_n) begin
      epoch_known = 1'b0;
      held_pending = 1'b0;
      head = tail;
      beat = 0;
      outstanding_beats = '{0, 0};
      if (reset_edges >= RESET_EDGES && axi_arvalid !== 1'b0) begin
        complain($sformatf("ARVALID %b while both resets are asserted", axi_arvalid));
      end
    end

    // Core reset: note the request offered as it reached the prefetcher, flip the epoch and
    // start a generation at release. A pulse of four cycles reaches the prefetcher after the
    // pin has risen again.
    if (check_enable && fall_edges == RESET_EDGES && axi_arvalid && !axi_arready) begin
      held_pending = 1'b1;
      held_request = request;
    end
    if (check_enable && rst_n && !rst_previous) begin
      generation++;
      if (epoch_known) begin
        epoch = !epoch;
      end
    end

    // A new request may not start once the reset has reached the prefetcher
    if (axi_arvalid && !(arvalid_previous && !arready_previous)) begin
      offer_generation = generation;
      if (check_enable && !rst_n && reset_edges > RESET_EDGES) begin
        complain("new read request offered during core reset");
      end
    end

    // Read data handshake
    if (axi_rvalid && axi_rready) begin
      if (check_enable && !rst_n && reset_edges >= RESET_EDGES) begin
        complain("read beat accepted during core reset");
      end
      last_beat_cycle = cycle;
      outstanding_beats[axi_rid[0]]--;
      stale = queue_generation[head % QUEUE] < generation;
      if (stale) begin
        stale_beats_after_reset++;
      end else if (axi_rresp != 2'b00) begin
        error_beats++;
      end
      beat++;
      if (beat > queue_length[head % QUEUE]) begin
        beat = 0;
        head++;
      end
    end

    // Address handshake rules: never withdrawn, stable while offered, except in the fabric's reset
    if (check_enable && arvalid_previous && !arready_previous && (rst_n || reg_rst_n)) begin
      if (!axi_arvalid) begin
        complain("ARVALID withdrawn before ARREADY");
      end else if (request != request_previous) begin
        complain($sformatf("request changed while offered: addr %h len %0d id %0d, was addr %h len %0d id %0d",
                           axi_araddr, axi_arlen, axi_arid, request_previous[52:13], request_previous[12:5],
                           request_previous[56:53]));
      end
    end

    // Address handshake
    if (axi_arvalid && axi_arready) begin
      address = longint'(axi_araddr);
      if (check_enable) begin
        check_request(address, axi_arlen, axi_arsize, axi_arburst);
        if (axi_arid[3:1] != 3'b000) begin
          complain($sformatf("ARID %h, bits 3:1 must be 0", axi_arid));
        end
        if (held_pending && request == held_request) begin
          held_pending = 1'b0;
          held_over_reset++;
        end else if (rst_n && offer_generation == generation) begin
          if (!epoch_known) begin
            epoch_known = 1'b1;
            epoch = axi_arid[0];
          end else if (axi_arid[0] != epoch) begin
            complain($sformatf("ARID epoch %0d, expected %0d", axi_arid[0], epoch));
          end
          // Beats return in order only within one ID, so a stale burst of this ID would be
          // taken for the new one
          for (int b = head; b < tail; b++) begin
            if (queue_id[b % QUEUE] == axi_arid && queue_generation[b % QUEUE] < generation) begin
              complain($sformatf("read with ID %0d issued while a burst with that ID from before a core reset is outstanding",
                                 axi_arid));
              break;
            end
          end
        end
      end
      if (tail - head >= QUEUE) begin
        complain("more than 1024 bursts outstanding");
      end else begin
        queue_address[tail % QUEUE] = address;
        queue_length[tail % QUEUE] = axi_arlen;
        queue_id[tail % QUEUE] = axi_arid;
        queue_generation[tail % QUEUE] = offer_generation;
        queue_ready[tail % QUEUE] = cycle + latency_min
                                    + ((latency_max > latency_min) ? int'(next_random() % (latency_max - latency_min + 1)) : 0);
        tail++;
      end
      if (row_count > 0) begin
        if (row_beats % ROW_BEATS == 0) begin
          take_row(address);
        end
        row_beats += axi_arlen + 1;
      end
      bursts_accepted++;
      last_ar_cycle = cycle;
      outstanding_beats[axi_arid[0]] += axi_arlen + 1;
      if (check_enable && outstanding_beats[axi_arid[0]] > MOST_BEATS) begin
        complain($sformatf("%0d beats outstanding, at most %0d", outstanding_beats[axi_arid[0]], MOST_BEATS));
      end
    end
    outstanding_bursts = tail - head;

    // Next read beat
    accepted = axi_rvalid && axi_rready;
    present = axi_rvalid && !accepted && (rst_n || reg_rst_n);
    if (!present) begin
      if (tail != head && cycle + 1 >= queue_ready[head % QUEUE]
          && (gap_percent == 0 || next_random() % 100 >= gap_percent)) begin
        address = queue_address[head % QUEUE] + 32 * beat;
        axi_rvalid <= 1'b1;
        axi_rid <= queue_id[head % QUEUE];
        axi_rlast <= (beat == queue_length[head % QUEUE]);
        if (error_enable && address[31:0] == error_address) begin
          axi_rresp <= 2'b10;
          axi_rdata <= ~beat_data(address);
        end else begin
          axi_rresp <= 2'b00;
          axi_rdata <= beat_data(address);
        end
      end else begin
        axi_rvalid <= 1'b0;
      end
    end

    axi_arready <= (rst_n || reg_rst_n) && !hold_arready && (arready_percent >= 100 || next_random() % 100 < arready_percent);

    rst_previous = rst_n;
    arvalid_previous = axi_arvalid;
    arready_previous = axi_arready;
    request_previous = request;
  end

endmodule
