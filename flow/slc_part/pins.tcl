# Partition pins, all on the south (spine) edge, grouped west to east by where their logic
# sits: controls and grid points for the front units, the fill words under the channel of
# the SRAM pair they write, the clock at the middle, the lane and status outputs last

proc pin_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc south {from to patterns} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set region [format "bottom:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
  set_io_pin_constraint -region $region -pin_names [pin_names $patterns]
}

south 0.02 0.25 {rst_n scan_en scan_in* wake strip_id* cfg_* frame_start slice_go slice_half grid_*}

# Fill words 0 and 1 go to phases 0 and 1 (west pair), words 2 and 3 to the east pair
set west_words {}
set east_words {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit < 128} {
    lappend west_words "fill_data\[$bit\]"
  } else {
    lappend east_words "fill_data\[$bit\]"
  }
}
south 0.25 0.48 [concat {fill_valid fill_strip* fill_layer fill_row* fill_beat* fill_x0*} $west_words]
south 0.49 0.51 clk
south 0.52 0.75 $east_words

south 0.75 0.98 {lane_* rel_* busy clamp_* scan_out*}
