# Read back on a level's netlist its slow and fast parasitics (HANDOFF_SLOW_SPEF and
# HANDOFF_FAST_SPEF) or one mode's constraints (HANDOFF_SDC), in OpenSTA

source [file dirname [info script]]/handoff_lib.tcl
set cell $::env(HANDOFF_CELL)
handoff_design handoff_read_sta $cell $::env(HANDOFF_WORK)

source [file dirname [info script]]/annotation.tcl

# Parasitics: every driver with a load annotated at both corners
proc check_annotation {cell corner} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  lassign [unannotated_drivers [sta::redirect_string_end]] missing open
  set spef [file tail $::env(HANDOFF_[string toupper $corner]_SPEF)]
  set drivers [llength [get_pins -hierarchical -quiet -filter "direction==output"]]
  puts "handoff_read_sta: $spef on $cell at $corner, $drivers cell outputs, [llength $missing] loaded\
    drivers without parasitics, $open without a load"
  if {[llength $missing]} {
    handoff_fail handoff_read_sta "$spef leaves [llength $missing] loaded drivers without parasitics:\
      [lrange $missing 0 9]"
  }
}

if {[info exists ::env(HANDOFF_SLOW_SPEF)]} {
  handoff_parasitics handoff_read_sta
  check_annotation $cell slow
  check_annotation $cell fast
}

# Constraints: they read, create a clock and leave check_setup nothing but what their own
# exceptions mean; the make rule also fails on any warning of the reader that names the file
if {[info exists ::env(HANDOFF_SDC)]} {
  set sdc $::env(HANDOFF_SDC)
  if {[catch {read_sdc $sdc} message]} {
    handoff_fail handoff_read_sta "$sdc: $message"
  }
  if {[llength [all_clocks]] == 0} {
    handoff_fail handoff_read_sta "$sdc creates no clock"
  }
  # Ports that the file names in a false path or a delay bound: the top's asynchronous inputs
  # and, in its functional mode, the chain ends. An input without a delay, or an endpoint
  # reached from nothing but them, is what the file means, and stands.
  set file [open $sdc]
  set statements [regexp -all -inline {set_(?:false_path|max_delay)[^\n]*(?:\\\n[^\n]*)*} [read $file]]
  close $file
  set excepted {}
  foreach statement $statements {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $statement] {
      lappend excepted $name
    }
  }
  sta::redirect_string_begin
  check_setup -verbose
  set report [string trim [sta::redirect_string_end]]
  set unmeant {}
  set standing 0
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set meant 0
    if {$section eq "input ports missing set_input_delay"} {
      set meant [expr {[lsearch -exact $excepted $name] >= 0}]
    } elseif {[string match "unconstrained endpoint*" $section] && [llength [get_ports -quiet $name]]} {
      set meant [expr {[lsearch -exact $excepted $name] >= 0}]
    } elseif {[string match "unconstrained endpoint*" $section] && [llength [get_pins -quiet $name]]} {
      # Startpoints of the endpoint's fan-in, flat, through every level
      set starts [sta::find_fanin_pins [get_pins $name] 1 1 0 0 0 0]
      set meant [expr {[llength $starts] > 0}]
      foreach start $starts {
        if {[get_full_name $start] ni $excepted} {
          set meant 0
        }
      }
    }
    if {$meant} {
      incr standing
    } else {
      lappend unmeant "$section: $name"
    }
  }
  if {[llength $unmeant]} {
    puts $report
    handoff_fail handoff_read_sta "check_setup with $sdc is not clean: [lrange $unmeant 0 4]"
  }
  set clocks [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]
  puts "handoff_read_sta: [file tail $sdc] on $cell, clocks [join $clocks {, }], check_setup clean\
    but for $standing ports and endpoints reached only through the file's exceptions"
}
puts "handoff_read_sta: $cell passes"
