// Unit test of part_blend over every premultiplied layer 1 sample: never saturates

module part_blend_tb;

  localparam int LATENCY = 4;
  localparam int MOST_PRINTS = 10;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic        smp_layer;
  logic [31:0] smp_rgba;
  logic        pix_valid;
  logic [31:0] pix_rgba;
  logic        blend_busy;

  // Expected pixels in order
  logic [31:0] expected [$];
  longint      pixels;
  longint      saturated;
  int          errors;
  int          prints;
  bit          widened;

  part_blend dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_layer1_en (1'b1),
    .smp_valid     (smp_valid),
    .smp_layer     (smp_layer),
    .smp_rgba      (smp_rgba),
    .pix_valid     (pix_valid),
    .pix_rgba      (pix_rgba),
    .blend_busy    (blend_busy)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // The specification's blend, per channel
  function automatic logic [7:0] blend(input int lower, input int upper, input int alpha);
    int t;
    int sum;
    t = lower * (255 - alpha) + 128;
    sum = upper + ((t + (t >> 8)) >> 8);
    return sum > 255 ? 8'd255 : 8'(sum);
  endfunction

  // The saturating branch of any channel, seen inside the unit
  always @(posedge clk) begin
    if (dut.mix_valid) begin
      if (dut.g_channel[0].result[8] || dut.g_channel[1].result[8] || dut.g_channel[2].result[8]
          || dut.g_channel[3].result[8]) begin
        saturated++;
      end
    end
  end

  always @(posedge clk) begin
    if (pix_valid) begin
      pixels++;
      if (expected.size() == 0) begin
        errors++;
      end else begin
        logic [31:0] want;
        want = expected.pop_front();
        if (pix_rgba !== want) begin
          errors++;
          if (prints < MOST_PRINTS) begin
            prints++;
            $display("ERROR pixel %0d: %h, expected %h", pixels - 1, pix_rgba, want);
          end
        end
      end
    end
  end

  task automatic pair(input int lower, input int red, input int green, input int blue, input int alpha);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_layer = 1'b0;
    smp_rgba = {4{8'(lower)}};
    @(negedge clk);
    smp_layer = 1'b1;
    smp_rgba = {8'(alpha), 8'(blue), 8'(green), 8'(red)};
    expected.push_back({blend(lower, alpha, alpha), blend(lower, blue, alpha), blend(lower, green, alpha),
                        blend(lower, red, alpha)});
  endtask

  // Every alpha, every lower value and every colour up to the alpha, three colours a pixel.
  // With +widened the colours run to 255, which is no premultiplied texel.
  initial begin
    int top;
    widened = $test$plusargs("widened");
    smp_valid = 1'b0;
    smp_layer = 1'b0;
    smp_rgba = '0;
    pixels = 0;
    saturated = 0;
    errors = 0;
    prints = 0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    for (int alpha = 0; alpha < 256; alpha++) begin
      top = widened ? 255 : alpha;
      for (int lower = 0; lower < 256; lower++) begin
        for (int colour = 0; colour <= top; colour += 3) begin
          pair(lower, colour, colour + 1 > top ? top : colour + 1, colour + 2 > top ? top : colour + 2, alpha);
        end
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    $display("CHECK blend    pixels %0d, mismatches %0d, saturated %0d, left %0d", pixels, errors, saturated,
             expected.size());
    if (errors == 0 && saturated == 0 && expected.size() == 0 && pixels > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
