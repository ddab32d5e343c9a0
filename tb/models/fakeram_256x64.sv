// Behavioural model of the kit macro fakeram_256x64
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      // Without an access the output is undefined, so a select of an idle macro shows
      rd_out <= 'x;
    end else begin
      // Unknown enable, write enable or address: a possible write spoils what it may reach
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < 256; word++)
            mem[word] <= 'x;
        end else begin
          mem[addr_in] <= 'x;
        end
      end
    end
  end

endmodule
