# ECO on a routed level: slew, and the setup and hold misses left after routing.
#
# Not in the hand-off yet: this version, which routes every signal net again, has not been run.
#
# Runs in the flow variant "eco", whose results start as copies of the base variant's. It
# reads the routed database with sign-off's parasitics of it, one file a corner (ECO_SPEF
# names their folder; the flow's own extraction leaves out the via resistance and reads
# slews and slack some 20 ps off), and sets sign-off's slew limit (320 ps), which the flow's
# own repair did not know. Fillers come out, the repairs run under an incremental
# global route, the new and changed cells are legalized with the others held, every signal
# wire is taken out, and the router lays them again from the global route's guides. The
# result is 6_1_fill.odb with its constraints, from which the flow's final report and GDS
# steps go on. Times in ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

proc eco_report {stage} {
  puts "\neco: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}

read_spef -corner slow $::env(ECO_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_SPEF)/FF.spef
eco_report "routed, sign-off's parasitics"

# Each cell's master before the edits
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin 0 -cap_margin 0 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only the new and resized cells move: the rest is held where the router left it
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The router gets every signal net again, from the global route's guides: on run 18, with
# only the changed nets' wires taken out, it laid new wires for every net beside the kept
# ones (thousands of spacing and area markers at sign-off)
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [llength $held] held; every signal net routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report "after the ECO, extracted"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
