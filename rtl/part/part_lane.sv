// Output FIFO of 32 pixels towards the top's pixel unit
//
// Pixels from the blend are written without backpressure; the walker never has more than 32
// pixels issued and not yet popped, so the FIFO cannot overflow. A pixel is sent when the
// registered copy of lane_ready is high and leaves from the port register. Because lane_ready
// is registered on both sides, up to two pixels follow its fall, which the pixel unit holds.
module part_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [31:0] pix_rgba,

  input  logic        lane_ready,
  output logic        lane_valid,
  output logic [31:0] lane_data,

  output logic        lane_pop,
  output logic        lane_busy
);

  logic [31:0] entry [32];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        ready;
  logic        empty;
  logic        full;
  logic        send;

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == (read_pointer ^ 6'b100000);
  assign send = ready && !empty;

  always_ff @(posedge clk) begin
    if (pix_valid)
      entry[write_pointer[4:0]] <= pix_rgba;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      lane_valid <= 1'b0;
      lane_data <= 32'd0;
    end else begin
      ready <= lane_ready;

      if (pix_valid)
        write_pointer <= write_pointer + 6'd1;

      if (send)
        read_pointer <= read_pointer + 6'd1;

      lane_valid <= send;

      if (send)
        lane_data <= entry[read_pointer[4:0]];
    end
  end

  // An overflow would be a fault in the walker's credit count. The check starts once the
  // partition has been in reset, since at power-up rst_n can read high with random registers.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pix_valid && full));

  assign lane_pop = lane_valid;
  assign lane_busy = !empty || lane_valid;

endmodule
