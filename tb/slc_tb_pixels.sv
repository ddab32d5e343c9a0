// Pixel stream sink: backpressure and comparison with the expected beats
module slc_tb_pixels #(
  parameter int MAX_SLICES = 512,
  parameter int COMPARED_SLICES = 64
) (
  input  logic         clk,
  input  longint       cycle,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [255:0] pix_data,
  input  logic         pix_eol,
  input  logic         pix_eos,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICE_BEATS = 1920;
  localparam int MAX_BEATS = COMPARED_SLICES * SLICE_BEATS;
  localparam int MOST_PRINTS = 10;

  // One line per beat: {2'b00, eos, eol, data}; bit 259 set marks a beat the file did not fill
  logic [259:0] expected [MAX_BEATS];
  logic [259:0] loaded [MAX_BEATS];
  int           expected_beats;
  // Beats before this one are counted, and only their pix_eol and pix_eos compared
  int           first_compared;

  bit     checking;
  int     beats;
  int     slices_started;
  int     slices_done;
  longint first_cycle [MAX_SLICES];
  longint eos_cycle [MAX_SLICES];
  longint last_beat_cycle;

  // Backpressure
  int          ready_percent;
  int          stall_per_mille;
  int          stall_left;
  int          hold_left;
  logic [31:0] random_state;

  // Previous edge, for the hold rule
  logic         offered_previous;
  logic [257:0] beat_previous;
  int           prints;

  initial begin
    defaults();
    expected_beats = 0;
    first_compared = 0;
    checking = 1'b0;
    beats = 0;
    slices_started = 0;
    slices_done = 0;
    last_beat_cycle = 0;
    offered_previous = 1'b0;
    beat_previous = '0;
    errors = 0;
    pix_ready = 1'b1;
    for (int k = 0; k < MAX_SLICES; k++) begin
      first_cycle[k] = 0;
      eos_cycle[k] = 0;
    end
  end

  // Reads the case's beats; returns 0 when the file does not hold exactly count beats
  function automatic bit load(input string file, input int count);
    for (int i = 0; i < MAX_BEATS; i++) begin
      expected[i] = {1'b1, 259'h0};
    end
    if (count < 1 || count > MAX_BEATS) begin
      return 1'b0;
    end
    $readmemh(file, expected);
    loaded = expected;
    expected_beats = count;
    if (expected[count - 1][259] || (count < MAX_BEATS && !expected[count][259])) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Expected stream from the loaded slices in another order: slice k of the stream is slice
  // order[k] of the file
  function automatic void arrange(input int order [$]);
    for (int i = 0; i < MAX_BEATS; i++) begin
      expected[i] = {1'b1, 259'h0};
    end
    for (int k = 0; k < order.size(); k++) begin
      for (int i = 0; i < SLICE_BEATS; i++) begin
        expected[k * SLICE_BEATS + i] = loaded[order[k] * SLICE_BEATS + i];
      end
    end
    expected_beats = SLICE_BEATS * order.size();
  endfunction

  // Backpressure settings as a run starts them, for the next test of a run
  task automatic defaults();
    ready_percent = 100;
    stall_per_mille = 0;
    stall_left = 0;
    hold_left = 0;
    random_state = 32'h9E37_79B9;
    prints = 0;
  endtask

  task automatic set_backpressure(input int ready, input int stalls, input logic [31:0] seed);
    ready_percent = ready;
    stall_per_mille = stalls;
    random_state = seed | 32'h1;
  endtask

  // pix_ready low for the next cycles, whatever the backpressure settings say
  task automatic hold_ready(input int cycles);
    hold_left = cycles;
  endtask

  // Expect the stream from its first beat again
  task automatic restart();
    beats = 0;
    slices_started = 0;
    slices_done = 0;
  endtask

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
      $display("ERROR pix: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void compare(input int index);
    logic [259:0] want;
    int           slice;
    int           row;
    int           column;
    string        text;
    int           shown;
    if (index < first_compared) begin
      want = {2'b00, index % SLICE_BEATS == SLICE_BEATS - 1, index % 240 == 239, pix_data};
    end else begin
      want = expected[index - first_compared];
    end
    slice = index / SLICE_BEATS;
    row = (index % SLICE_BEATS) / 240;
    column = index % 240;
    if (want[255:0] == pix_data && want[256] == pix_eol && want[257] == pix_eos) begin
      return;
    end
    text = $sformatf("beat %0d (slice %0d row %0d column %0d):", index, slice, row, column);
    if (want[256] != pix_eol) begin
      text = {text, $sformatf(" pix_eol expected %0d seen %0d", want[256], pix_eol)};
    end
    if (want[257] != pix_eos) begin
      text = {text, $sformatf(" pix_eos expected %0d seen %0d", want[257], pix_eos)};
    end
    shown = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (want[32 * lane +: 32] != pix_data[32 * lane +: 32] && shown < 3) begin
        shown++;
        text = {text, $sformatf(" lane %0d (strip column %0d) expected %h seen %h", lane, 240 * lane + column,
                                want[32 * lane +: 32], pix_data[32 * lane +: 32])};
      end
    end
    complain(text);
  endfunction

  always @(posedge clk) begin
    logic [257:0] beat;
    beat = {pix_eos, pix_eol, pix_data};

    // Valid held and beat stable until accepted
    if (checking && offered_previous) begin
      if (!pix_valid) begin
        complain("pix_valid fell before the beat was accepted");
      end else if (beat != beat_previous) begin
        complain("pix_data, pix_eol or pix_eos changed while the beat waited for pix_ready");
      end
    end

    if (checking && pix_valid && pix_ready) begin
      last_beat_cycle = cycle;
      if (beats >= expected_beats) begin
        complain($sformatf("beat %0d beyond the %0d expected", beats, expected_beats));
      end else begin
        compare(beats);
        if (beats % SLICE_BEATS == 0) begin
          first_cycle[beats / SLICE_BEATS] = cycle;
          slices_started++;
        end
        if (beats % SLICE_BEATS == SLICE_BEATS - 1) begin
          eos_cycle[beats / SLICE_BEATS] = cycle;
          slices_done++;
        end
      end
      beats++;
    end
    offered_previous = checking && pix_valid && !pix_ready;
    beat_previous = beat;

    // Ready for the next edge
    if (hold_left > 0) begin
      hold_left--;
      pix_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      pix_ready <= 1'b0;
    end else if (stall_per_mille > 0 && next_random() % 1000 < stall_per_mille) begin
      stall_left = 1 + int'(next_random() % 60);
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_percent >= 100 || next_random() % 100 < ready_percent;
    end
  end

endmodule
