// slc_part in shift: scan_en high, reset inactive, other inputs low
module scan_dut #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              high,
  input  logic              low,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  slc_part u_part (
    .clk           (clk),
    .rst_n         (high),
    .scan_en       (high),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .wake          (low),
    .strip_id      ({3{low}}),
    .cfg_layer1_en (low),
    .cfg_aniso_en  (low),
    .cfg_width0    ({12{low}}),
    .cfg_height0   ({12{low}}),
    .cfg_width1    ({12{low}}),
    .cfg_height1   ({12{low}}),
    .frame_start   (low),
    .slice_go      (low),
    .slice_half    (low),
    .grid_valid    (low),
    .grid_layer    (low),
    .grid_row      (low),
    .grid_index    ({7{low}}),
    .grid_u        ({20{low}}),
    .grid_v        ({20{low}}),
    .grid_ok       (low),
    .fill_valid    (low),
    .fill_strip    ({3{low}}),
    .fill_layer    (low),
    .fill_row      ({11{low}}),
    .fill_beat     ({5{low}}),
    .fill_x0       ({8{low}}),
    .fill_data     ({256{low}}),
    .rel_valid     (),
    .rel_layer     (),
    .lane_valid    (),
    .lane_data     (),
    .lane_ready    (low),
    .busy          (),
    .clamp_window  (),
    .clamp_row     ()
  );

endmodule
