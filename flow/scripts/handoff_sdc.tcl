# A level's constraints for one mode as sign-off reads them, written out resolved (OpenSTA)

source [file dirname [info script]]/handoff_lib.tcl
set cell $::env(HANDOFF_CELL)
handoff_design handoff_sdc $cell $::env(HANDOFF_WORK)

# The port budgets count from the routed mean clock arrival, so the parasitics come first.
# Both corners are loaded, so the reference register is the one nearest the mean at both.
handoff_parasitics handoff_sdc
set ::clock_tree_built 1
unset -nocomplain ::env(SLC_SCAN_FREE) ::env(SLC_TIMING_VIEW)
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  handoff_fail handoff_sdc "$::env(HANDOFF_SDC): $message"
}
if {[llength [all_clocks]] == 0} {
  handoff_fail handoff_sdc "$::env(HANDOFF_SDC) creates no clock"
}
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)
puts "handoff_sdc: $::env(HANDOFF_SDC) on $cell written to $::env(HANDOFF_OUT), clocks [lmap clock [all_clocks] {get_name $clock}]"
