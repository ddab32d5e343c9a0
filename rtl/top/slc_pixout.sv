// Pixel unit
//
// Each partition lane feeds a five-pixel buffer: a head register and four entries behind it.
// While every lane head holds a pixel and the output queue has room, the heads move as one beat
// into a two-beat output queue, whose head register drives the pixel port. pix_ready only
// advances that queue, so the lane buffers see registered state alone.
// lane_ready passes a spine register and the partition's input register, and a pixel passes
// the partition's port register and a spine register, so up to four pixels may still come
// after lane_ready falls. lane_ready stays high only while the buffer has room for every pixel
// that may still come. Every head and entry loads through its own clock gate.
module slc_pixout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lane_valid [8],
  input  logic [31:0]  lane_data [8],
  output logic         lane_ready [8],

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [255:0] pix_data,
  output logic         pix_eol,
  output logic         pix_eos,

  output logic         slice_end,
  output logic         busy
);

  // FLIGHT is the number of pixels that may arrive after lane_ready falls
  localparam int FLIGHT = 4;
  localparam int DEPTH = FLIGHT + 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(DEPTH - 1);

  logic                   local_rst_n;
  logic                   live;
  logic [COUNT_WIDTH-1:0] count [8];
  logic [COUNT_WIDTH-1:0] count_next [8];
  logic [7:0]             lane_filled;
  logic                   pop;
  logic [255:0]           beat;
  logic [7:0]             column;
  logic [2:0]             row;
  logic                   beat_eol;
  logic                   beat_eos;
  logic                   spare_valid;
  logic                   accept;
  logic                   output_load;
  logic                   output_clk;
  logic                   spare_clk;
  logic [255:0]           spare_data;
  logic                   spare_eol;
  logic                   spare_eos;

  // Core reset registered again next to the unit. The output queue also clears on the
  // unregistered reset, so pix_valid falls at the first edge of a reset.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !local_rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  // A beat leaves the lanes whenever the output queue has a free place, whatever pix_ready does
  assign pop = live && &lane_filled && !spare_valid;

  for (genvar p = 0; p < 8; p++) begin : g_lane
    logic [COUNT_WIDTH:0]     committed;
    logic [FLIGHT-2:0]        ready_history;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic                     head_load;
    logic                     head_from_entry;
    logic                     entry_write;
    logic                     head_clk;
    logic [31:0]              head;
    logic [31:0]              entry [DEPTH - 1];

    assign lane_filled[p] = count[p] != '0;
    assign count_next[p] = count[p] + COUNT_WIDTH'(lane_valid[p]) - COUNT_WIDTH'(pop);

    // Room for the stored pixels, the four that may be on their way and one more
    always_comb begin
      committed = (COUNT_WIDTH + 1)'(count_next[p]) + (COUNT_WIDTH + 1)'(lane_ready[p]);
      for (int i = 0; i < FLIGHT - 1; i++)
        committed = committed + (COUNT_WIDTH + 1)'(ready_history[i]);
    end

    // The head takes the oldest entry after a pop, else a pixel arriving at an empty head
    assign head_from_entry = count[p] >= COUNT_WIDTH'(2);
    assign head_load = (count[p] == '0 || pop) && (head_from_entry || lane_valid[p]);
    assign entry_write = lane_valid[p] && !(count[p] == '0 || (pop && count[p] == COUNT_WIDTH'(1)));

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count[p] <= '0;
        lane_ready[p] <= 1'b0;
        ready_history <= '0;
      end else begin
        if (entry_write)
          write_pointer <= write_pointer + 1'b1;
        if (head_load && head_from_entry)
          read_pointer <= read_pointer + 1'b1;
        count[p] <= count_next[p];
        lane_ready[p] <= committed <= (COUNT_WIDTH + 1)'(DEPTH - 1);
        ready_history <= {ready_history[FLIGHT-3:0], lane_ready[p]};
      end
    end

    slc_icg u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= head_from_entry ? entry[read_pointer] : lane_data[p];
    end

    for (genvar e = 0; e < DEPTH - 1; e++) begin : g_entry
      logic        entry_clk;
      logic [31:0] stored;

      slc_icg u_gate (
        .clk         (clk),
        .enable      (entry_write && write_pointer == POINTER_WIDTH'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= lane_data[p];
      end

      assign entry[e] = stored;
    end

    assign beat[32 * p +: 32] = head;

    // lane_ready keeps the buffer from overflowing
    always_ff @(posedge clk) begin
      if (local_rst_n && lane_valid[p])
        assert (count[p] != COUNT_WIDTH'(DEPTH) || pop);
    end
  end

  // Beat position
  assign beat_eol = column == 8'd239;
  assign beat_eos = beat_eol && row == 3'd7;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      column <= 8'd0;
      row <= 3'd0;
    end else if (pop) begin
      if (beat_eol) begin
        column <= 8'd0;
        row <= row + 3'd1;
      end else begin
        column <= column + 8'd1;
      end
    end
  end

  // Output queue: the port head and one spare beat, which covers the cycle in which a beat
  // leaves the lanes while pix_ready is low. The spare is only ever valid behind a valid head.
  assign accept = pix_valid && pix_ready;
  assign output_load = (!pix_valid || pix_ready) && (spare_valid || pop);

  // pix_eol and pix_eos are reset like the valid bits, so no control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n || !local_rst_n) begin
      pix_valid <= 1'b0;
      pix_eol <= 1'b0;
      pix_eos <= 1'b0;
      spare_valid <= 1'b0;
      slice_end <= 1'b0;
    end else begin
      pix_valid <= (pix_valid && !pix_ready) || spare_valid || pop;
      spare_valid <= spare_valid ? !pix_ready : pop && pix_valid && !pix_ready;
      slice_end <= accept && pix_eos;
      if (output_load) begin
        pix_eol <= spare_valid ? spare_eol : beat_eol;
        pix_eos <= spare_valid ? spare_eos : beat_eos;
      end
    end
  end

  slc_icg u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pix_data <= spare_valid ? spare_data : beat;
  end

  // The spare takes every beat that leaves the lanes and counts only when the head is held
  slc_icg u_spare_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= beat;
    spare_eol <= beat_eol;
    spare_eos <= beat_eos;
  end

  // A lane pixel reaches count in the cycle after it arrives, so the wake follows registers
  // only. The scheduler's walk state enables the clock before the first pixel of a slice.
  assign busy = |lane_filled || pix_valid;

endmodule
