// Four-phase register port master on reg_clk
module slc_tb_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ACK_LIMIT = 400;

  // Inputs are read and outputs driven this long after a reg_clk edge, clear of the design's own updates
  localparam realtime SETTLE = 0.1;

  bit busy;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    busy = 1'b0;
    errors = 0;
  end

  // One access; completed stays 0 when reg_rst_n cut it short or the block never answered
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit completed);
    int waited;
    value = '0;
    completed = 1'b0;
    if (busy) begin
      errors++;
      $display("ERROR regs: two accesses at once");
      return;
    end
    busy = 1'b1;
    @(posedge reg_clk);
    #(SETTLE);
    if (!reg_rst_n) begin
      busy = 1'b0;
      return;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;

    // Request phase
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        busy = 1'b0;
        return;
      end
      #(SETTLE);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        busy = 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited >= ACK_LIMIT) begin
        errors++;
        $display("ERROR regs: no reg_ack within %0d reg_clk cycles for %s of address %h",
                 ACK_LIMIT, write ? "a write" : "a read", address);
        reg_req = 1'b0;
        busy = 1'b0;
        return;
      end
    end
    value = reg_rdata;
    if (write && reg_rdata != 0) begin
      errors++;
      $display("ERROR regs: reg_rdata %h during the acknowledge of a write to %h, expected 0", reg_rdata, address);
    end
    reg_req = 1'b0;

    // Release phase
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (reg_rst_n) begin
        #(SETTLE);
      end
      if (!reg_rst_n) begin
        break;
      end
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited >= ACK_LIMIT) begin
        errors++;
        $display("ERROR regs: reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_LIMIT);
        break;
      end
    end
    completed = 1'b1;
    busy = 1'b0;
  endtask

  // Direct drive of the request lines, for requests made while reg_rst_n is low
  task automatic drive(input logic request, input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_req = request;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

endmodule
