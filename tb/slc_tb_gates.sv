// Root clock gate enables in the bench's quiet stretch between slices
//
// The watch is bound into the design's clock gate wrappers, which the sign-off bench may not
// do, so this file is left out of the bench lists in designs/ and only the project's own bench
// run (tests/bench/run_bench.sh) compiles it.

package slc_tb_gates;

  bit      quiet;
  int      top_gates;
  int      part_gates;
  realtime last_open_ns;

endpackage

// Bound into every clock gate wrapper. Only the root gates (instances named *icg: the top's
// math, prefetch and pixel gates and each partition's gate) are judged; the register group
// gates inside the units may open on their ungated clock at any time.
module slc_tb_gate_watch (
  input logic clk,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MOST_PRINTS = 4;

  string path;
  string gate_path;
  string gate;
  bit    root;
  int    prints;
  int    dots [$];

  // Gate instance from the watch's own path
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        dots.push_back(i);
      end
    end
    gate_path = dots.size() >= 1 ? path.substr(0, dots[dots.size() - 1] - 1) : path;
    gate = dots.size() >= 2 ? path.substr(dots[dots.size() - 2] + 1, dots[dots.size() - 1] - 1) : "";
    root = gate.len() >= 3 && gate.substr(gate.len() - 3, gate.len() - 1) == "icg";
    prints = 0;
    if (root && gate == "u_icg") begin
      slc_tb_gates::part_gates++;
    end else if (root) begin
      slc_tb_gates::top_gates++;
    end
  end

  always @(posedge clk) begin
    if (root && enable !== 1'b0) begin
      slc_tb_gates::last_open_ns = $realtime;
      if (slc_tb_gates::quiet && prints < MOST_PRINTS) begin
        prints++;
        $error("root clock gate %s enabled (%b) in the quiet stretch at %0.1f ns", gate_path, enable, $realtime);
      end
    end
  end

endmodule

// Bound into the bench: follows its quiet stretch and reports the watch once it ends
module slc_tb_gate_report (
  input bit     quiet,
  input longint cycle,
  input longint from,
  input longint last_transfer,
  input real    period_ns
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TOP_GATES = 3;
  localparam int PART_GATES = 8;

  always @(quiet) begin
    slc_tb_gates::quiet = quiet;
  end

  always @(negedge quiet) begin
    longint last_open;
    last_open = cycle - longint'(($realtime - slc_tb_gates::last_open_ns) / period_ns);
    $display("root gates: %0d of the top and %0d of the partitions, last open %0d cycles after the last read or pixel beat, closed for %0d cycles from cycle %0d",
             slc_tb_gates::top_gates, slc_tb_gates::part_gates, last_open - last_transfer, cycle - from, from);
    if (slc_tb_gates::top_gates != TOP_GATES || slc_tb_gates::part_gates != PART_GATES) begin
      $error("%0d top and %0d partition root gates watched, expected %0d and %0d", slc_tb_gates::top_gates,
             slc_tb_gates::part_gates, TOP_GATES, PART_GATES);
    end
  end

endmodule

bind slc_icg slc_tb_gate_watch u_quiet_watch (
  .clk    (clk),
  .enable (enable)
);

bind slc_tb slc_tb_gate_report u_gate_report (
  .quiet         (gates_quiet),
  .cycle         (cycle),
  .from          (gates_from),
  .last_transfer (last_transfer),
  .period_ns     (period_ns)
);
