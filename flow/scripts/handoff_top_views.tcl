# Timing view of the top at one corner, in a session of its own, and its abstract LEF

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set database 6_final.odb
if {[info exists ::env(VIEW_DB)]} {
  set database $::env(VIEW_DB)
}
read_db $::env(RESULTS_DIR)/$database

# Sign-off's own extraction of the routed top. An unrouted database is a trial of this script
# only, on the placement's estimate.
proc read_parasitics {database} {
  if {[string match 6_* $database]} {
    if {![info exists ::env(VIEW_SPEF)]} {
      utl::error FLW 970 "handoff_top_views: a routed database needs VIEW_SPEF"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
    read_spef $::env(VIEW_SPEF)
    sta::set_path_divider /
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}

# The port budgets count from the mean clock arrival, so the parasitics come first, and again
# after the constraints for the loads they set. The constraints have no driving cell, which
# write_timing_model would count into every arc.
read_parasitics $database
set ::env(SLC_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $database

file mkdir $::env(VIEWS)
write_timing_model -library_name slc_top_$corner -cell_name slc_top $::env(VIEWS)/slc_top_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/slc_top.lef
