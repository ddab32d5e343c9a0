// Source row ring of one partition
//
// Fill beats for this strip pass two registers: the first one's valid (fill_hold) stops the
// tap issue for a cycle, and the second one drives the fetch's bank requests, which write the
// beat into the four macros of its row parity. The ring keeps the window origin of each of its
// 16 slots and, per layer, the lowest row not released (base) and one past the last row whose
// 32 beats are in the macros (filled). It owns the eight SRAM macros, macro {y[0], w[1:0]}.
module part_ring (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          strip_id,
  input  logic                frame_start,

  input  logic                fill_valid,
  input  logic [2:0]          fill_strip,
  input  logic                fill_layer,
  input  logic [10:0]         fill_row,
  input  logic [4:0]          fill_beat,
  input  logic [7:0]          fill_x0,
  input  logic [255:0]        fill_data,

  output logic                fill_hold,
  output logic                fill_write,
  output logic [3:0]          fill_write_slot,
  output logic [4:0]          fill_write_beat,
  output logic [255:0]        fill_write_data,
  output logic                fill_busy,
  output logic [15:0][7:0]    slot_x0,

  output logic [10:0]         ring_base0,
  output logic [10:0]         ring_base1,
  output logic [11:0]         ring_filled0,
  output logic [11:0]         ring_filled1,
  output logic                ring_known0,
  output logic                ring_known1,

  input  logic                release_valid,
  input  logic                release_layer,
  output logic                rel_valid,
  output logic                rel_layer,

  input  logic [7:0]          bank_enable,
  input  logic [7:0]          bank_write,
  input  logic [7:0][7:0]     bank_address,
  input  logic [7:0][63:0]    bank_write_data,
  output logic [7:0][63:0]    bank_read_data
);

  logic         frame_clear;

  // First fill register, at the pins
  logic         hold_layer;
  logic [10:0]  hold_row;
  logic [4:0]   hold_beat;
  logic [7:0]   hold_x0;
  logic [255:0] hold_data;

  // Second fill register, towards the bank requests
  logic         write_layer;
  logic [10:0]  write_row;
  logic [7:0]   write_x0;

  // Last beat of a row at the bank requests
  logic         last_valid;
  logic         last_layer;
  logic [10:0]  last_row;

  logic [10:0]  base [2];
  logic [11:0]  filled [2];
  logic [1:0]   known;

  // Fill registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_clear <= 1'b0;
      fill_hold <= 1'b0;
      fill_write <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      frame_clear <= frame_start;
      fill_hold <= fill_valid && fill_strip == strip_id;
      // A beat that arrives with frame_start, or before it, belongs to the old frame
      fill_write <= fill_hold && !frame_clear;
      last_valid <= fill_write && fill_write_beat == 5'd31 && !frame_clear;
    end
  end

  // The pin register takes every beat on the bus, so the inputs see no logic
  always_ff @(posedge clk) begin
    hold_layer <= fill_layer;
    hold_row <= fill_row;
    hold_beat <= fill_beat;
    hold_x0 <= fill_x0;
    hold_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (fill_hold) begin
      write_layer <= hold_layer;
      write_row <= hold_row;
      fill_write_beat <= hold_beat;
      write_x0 <= hold_x0;
      fill_write_data <= hold_data;
    end
  end

  assign fill_write_slot = {write_layer, write_row[2:0]};

  always_ff @(posedge clk) begin
    if (fill_write) begin
      last_layer <= write_layer;
      last_row <= write_row;
    end
  end

  // Window origins, taken from beat 0 of each row
  always_ff @(posedge clk) begin
    if (fill_write && fill_write_beat == 5'd0)
      slot_x0[fill_write_slot] <= write_x0;
  end

  // Residency
  // The macros store a row's last beat on the edge after last_valid rises, and filled moves on
  // that same edge, so a row counts as resident only once all its words are in the macros.
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    always_ff @(posedge clk) begin
      if (!rst_n || frame_clear) begin
        known[layer] <= 1'b0;
        base[layer] <= '0;
        filled[layer] <= '0;
      end else if (fill_write && write_layer == 1'(layer) && !known[layer]) begin
        known[layer] <= 1'b1;
        base[layer] <= write_row;
        filled[layer] <= {1'b0, write_row};
      end else begin
        if (release_valid && release_layer == 1'(layer))
          base[layer] <= base[layer] + 11'd1;
        if (last_valid && last_layer == 1'(layer))
          filled[layer] <= {1'b0, last_row} + 12'd1;
      end
    end
  end

  assign ring_base0 = base[0];
  assign ring_base1 = base[1];
  assign ring_filled0 = filled[0];
  assign ring_filled1 = filled[1];
  assign ring_known0 = known[0];
  assign ring_known1 = known[1];

  // Release towards the prefetcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_layer <= 1'b0;
    end else begin
      rel_valid <= release_valid;
      if (release_valid)
        rel_layer <= release_layer;
    end
  end

  assign fill_busy = fill_hold || fill_write || last_valid || rel_valid;

  // SRAM macros
  slc_ram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  slc_ram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  slc_ram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  slc_ram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  slc_ram_256x64 u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  slc_ram_256x64 u_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  slc_ram_256x64 u_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  slc_ram_256x64 u_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

endmodule
