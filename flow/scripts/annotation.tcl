# Drivers that report_parasitic_annotation leaves without parasitics

proc load_count {net} {
  set count [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  incr count [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  return $count
}

# From the report's text: the drivers that lack parasitics and have a load, and the count of
# those that drive nothing (unused outputs, the tree builder's dummy loads), which need none
proc unannotated_drivers {report} {
  set missing {}
  set open 0
  set reading ""
  foreach line [split $report \n] {
    if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> reading]} {
      continue
    }
    set name [string trim $line]
    if {$reading eq "" || $name eq ""} {
      continue
    }
    set net ""
    set driver [get_ports -quiet $name]
    if {[llength $driver] == 1} {
      set net [get_nets -quiet $name]
    } else {
      set driver [get_pins -quiet $name]
      if {[llength $driver] == 1} {
        set net [get_nets -quiet -of_objects $driver]
      }
    }
    if {$reading eq "unannotated" && [llength $driver] == 1 && ($net eq "" || [load_count $net] == 0)} {
      incr open
      continue
    }
    lappend missing $name
  }
  return [list $missing $open]
}
