// Reciprocal of the grid's W, one result per cycle
// W is normalised to a 16-bit mantissa m (2^15 <= m < 2^16), and 2^32 is divided by m in a
// radix-4 restoring divider: each stage compares four times the remainder with m, 2m and 3m
// at once and keeps two quotient bits. A result leaves ten cycles after its W enters. The
// exponent, the ok flag and the caller's tag leave one cycle earlier, nine cycles after their
// inputs, so that the caller can scale its numerators by the exponent meanwhile.
module slc_recip #(
  parameter int unsigned TagWidth = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic signed [51:0]  divisor,
  input  logic [TagWidth-1:0] tag_in,
  output logic [17:0]         reciprocal,
  output logic [5:0]          exponent,
  output logic                ok,
  output logic [TagWidth-1:0] tag_out
);

  localparam int unsigned Stages = 9;

  // Normalisation
  logic        above_limit;
  logic [5:0]  lead;
  logic [53:0] padded;
  logic [14:0] fraction;

  // Leading one of W at bit e, counted from bit 12 (e >= 12 whenever W > 4096)
  always_comb begin
    lead = '0;
    for (int b = 0; b < 39; b++) begin
      if (divisor[12 + b]) begin
        lead = 6'(b);
      end
    end
  end

  assign above_limit = !divisor[51] && ((divisor[50:13] != '0) || (divisor[12] && (divisor[11:0] != '0)));

  // Three zeros below bit 0 give the left shift for e = 12 to 14
  assign padded = {divisor[50:0], 3'b000};
  assign fraction = 15'(padded >> lead);

  // Divider pipeline; index 0 is the normalisation register
  logic [15:0]         stage_remainder [1:Stages-1];
  logic [14:0]         stage_fraction [Stages];
  logic [17:0]         stage_triple [1:Stages-1];
  logic [17:0]         stage_quotient [1:Stages];
  logic [5:0]          stage_exponent [Stages];
  logic                stage_ok [Stages];
  logic [TagWidth-1:0] stage_tag [Stages];

  always_ff @(posedge clk) begin
    stage_fraction[0] <= fraction;
    stage_exponent[0] <= lead;
    stage_ok[0] <= above_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_tag[0] <= '0;
    end else begin
      stage_tag[0] <= tag_in;
    end
  end

  for (genvar s = 0; s < Stages; s++) begin : g_stage
    logic [15:0] remainder_in;
    logic [17:0] triple_in;
    logic [15:0] quotient_in;
    logic [18:0] quadruple;
    logic [18:0] single;
    logic [18:0] double;
    logic [18:0] triple;
    logic        fits_single;
    logic        fits_double;
    logic        fits_triple;
    logic [1:0]  digit;

    // The first stage divides 2^16 (2^32 >> 16) by m and forms 3m for the stages after it
    if (s == 0) begin : g_first
      assign remainder_in = 16'h4000;
      assign triple_in = 18'({2'b01, stage_fraction[0]}) + 18'({2'b01, stage_fraction[0], 1'b0});
      assign quotient_in = '0;
    end else begin : g_next
      assign remainder_in = stage_remainder[s];
      assign triple_in = stage_triple[s];
      assign quotient_in = stage_quotient[s][15:0];
    end

    assign quadruple = {1'b0, remainder_in, 2'b00};
    assign single = {3'b000, 1'b1, stage_fraction[s]};
    assign double = {2'b00, 1'b1, stage_fraction[s], 1'b0};
    assign triple = {1'b0, triple_in};
    assign fits_single = quadruple >= single;
    assign fits_double = quadruple >= double;
    assign fits_triple = quadruple >= triple;

    always_comb begin
      if (fits_triple) begin
        digit = 2'd3;
      end else if (fits_double) begin
        digit = 2'd2;
      end else if (fits_single) begin
        digit = 2'd1;
      end else begin
        digit = 2'd0;
      end
    end

    // 4R - q m stays below m, so 16 bits of it are kept
    if (s + 1 < Stages) begin : g_pass
      logic [15:0] remainder;

      always_comb begin
        if (fits_triple) begin
          remainder = 16'(quadruple - triple);
        end else if (fits_double) begin
          remainder = 16'(quadruple - double);
        end else if (fits_single) begin
          remainder = 16'(quadruple - single);
        end else begin
          remainder = quadruple[15:0];
        end
      end

      always_ff @(posedge clk) begin
        stage_remainder[s + 1] <= remainder;
        stage_fraction[s + 1] <= stage_fraction[s];
        stage_triple[s + 1] <= triple_in;
        stage_exponent[s + 1] <= stage_exponent[s];
        stage_ok[s + 1] <= stage_ok[s];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_tag[s + 1] <= '0;
        end else begin
          stage_tag[s + 1] <= stage_tag[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_quotient[s + 1] <= {quotient_in, digit};
    end
  end

  assign reciprocal = stage_quotient[Stages];
  assign exponent = stage_exponent[Stages - 1];
  assign ok = stage_ok[Stages - 1];
  assign tag_out = stage_tag[Stages - 1];

endmodule
