// Pixel unit
//
// Each partition lane feeds a three-entry buffer, and the heads of the eight buffers form the
// output beat, which is valid while every lane holds a pixel. An accepted beat pops one pixel
// from each lane. lane_ready is a register and a partition may send two more pixels after it
// falls, so lane_ready stays high only while the buffer has room for every pixel that may
// still come. Each buffer entry loads through its own clock gate.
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

  localparam int DEPTH = 3;

  logic [31:0] buffer [8][DEPTH];
  logic [1:0]  write_pointer [8];
  logic [1:0]  read_pointer [8];
  logic [1:0]  count [8];
  logic [1:0]  count_next [8];
  logic        ready_previous [8];
  logic [7:0]  lane_filled;
  logic [7:0]  lane_active;
  logic        pop;
  logic [7:0]  column;
  logic [2:0]  row;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return pointer == 2'(DEPTH - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign pix_valid = &lane_filled;
  assign pop = pix_valid && pix_ready;

  for (genvar p = 0; p < 8; p++) begin : g_lane
    logic [2:0] committed;

    assign lane_filled[p] = count[p] != 2'd0;
    assign lane_active[p] = lane_filled[p] || lane_valid[p];
    assign count_next[p] = count[p] + {1'b0, lane_valid[p]} - {1'b0, pop};

    // Room for the stored pixels, the two that may be on their way and one more
    assign committed = {1'b0, count_next[p]} + {2'd0, lane_ready[p]} + {2'd0, ready_previous[p]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[p] <= 2'd0;
        read_pointer[p] <= 2'd0;
        count[p] <= 2'd0;
        lane_ready[p] <= 1'b0;
        ready_previous[p] <= 1'b0;
      end else begin
        if (lane_valid[p])
          write_pointer[p] <= advance(write_pointer[p]);
        if (pop)
          read_pointer[p] <= advance(read_pointer[p]);
        count[p] <= count_next[p];
        lane_ready[p] <= committed <= 3'(DEPTH - 1);
        ready_previous[p] <= lane_ready[p];
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [31:0] entry;

      slc_icg u_gate (
        .clk         (clk),
        .enable      (lane_valid[p] && write_pointer[p] == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= lane_data[p];
      end

      assign buffer[p][e] = entry;
    end

    assign pix_data[32 * p +: 32] = buffer[p][read_pointer[p]];

    // lane_ready keeps the buffer from overflowing
    always_ff @(posedge clk) begin
      if (rst_n && lane_valid[p])
        assert (count[p] != 2'(DEPTH) || pop);
    end
  end

  // Beat position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 8'd0;
      row <= 3'd0;
      pix_eol <= 1'b0;
      pix_eos <= 1'b0;
      slice_end <= 1'b0;
    end else begin
      slice_end <= pop && pix_eos;
      if (pop) begin
        if (column == 8'd239) begin
          column <= 8'd0;
          row <= row + 3'd1;
          pix_eol <= 1'b0;
          pix_eos <= 1'b0;
        end else begin
          column <= column + 8'd1;
          pix_eol <= column == 8'd238;
          pix_eos <= column == 8'd238 && row == 3'd7;
        end
      end
    end
  end

  assign busy = |lane_active;

endmodule
