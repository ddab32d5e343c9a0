# Flat timing of slc_top with eight slc_part copies: one mode and one corner per session

set root $::env(FLAT_ROOT)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

proc stop {message} {
  puts "FLAT ERROR $message"
  exit 1
}

# A parasitics file whose names hold slashes has the divider |. The reader then escapes each
# slash, which is how the netlist reader keeps the escaped names, so the session's divider
# stays /.
proc read_parasitics {file args} {
  if {[catch {read_spef {*}$args $file} message]} {
    stop "read_spef $file: $message"
  }
}

proc read_all_parasitics {} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  for {set copy 0} {$copy < 8} {incr copy} {
    read_parasitics $::env(FLAT_PART_SPEF) -path u_part$copy
  }
}

foreach lib $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $lib} message]} {
    stop "read_liberty $lib: $message"
  }
}
foreach netlist [list $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {![link_design slc_top]} {
  stop "slc_top does not link"
}
set parts [get_cells -quiet {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}]
if {[llength $parts] != 8} {
  stop "slc_top holds [llength $parts] of the partitions u_part0 to u_part7"
}
puts "FLAT instances [llength [get_cells -hierarchical *]]"

# The SDC asks for the tree's arrivals, so the parasitics come first, and again after it
# for the loads it sets
set ::clock_tree_built 1
read_all_parasitics
cd $root
unset -nocomplain ::env(SLC_SCAN_FREE)
if {[catch {source flow/sdc/slc_top.$mode.sdc} message]} {
  stop "flow/sdc/slc_top.$mode.sdc: $message"
}
# The SRAMs' derate for their typical-only view is in the partition's own constraints,
# which a flat run does not read
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_all_parasitics

# Every driver annotated, save those that drive nothing: unused ports, and the tree builder's
# dummy loads, whose outputs are left open
source $root/flow/scripts/annotation.tcl
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set file [open $out/annotation.txt]
lassign [unannotated_drivers [read $file]] missing open
close $file
puts "FLAT unannotated [llength $missing] [lrange $missing 0 9]"

# Slack
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set ends [sta::endpoint_violation_count $side]
  puts [format "FLAT %s worst %.1f total %.1f endpoints %d" $check $worst $total $ends]
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format summary > $out/$check.summary.txt
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 1 > $out/$check.paths.txt
}

# Clock arrival at every register of clk, the mean of early and late so the derate cancels.
# The timer counts the SRAMs among the registers; they are listed on their own.
if {$mode eq "func"} {
  set pins [dict create]
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock clk -clock_pins]] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach sram [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] {
    dict set pins [get_full_name $sram]/clk [get_pins [get_full_name $sram]/clk]
  }
  set file [open $out/clock.tsv w]
  puts $file "pin\tcell\tkind\tearly_ps\tlate_ps"
  dict for {name pin} $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match fakeram* $cell] ? "sram" : "register"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $file [join [list $name $cell $kind $early $late] \t]
  }
  close $file
}
puts "FLAT DONE"
