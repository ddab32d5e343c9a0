# Procedures shared by the hand-off's OpenSTA sessions

proc handoff_fail {script message} {
  puts "FAIL $script: $message"
  exit 1
}

# The kit's clock gates lose their clock while ENA or SE is held high (scan_en in shift), and
# the timer would then leave out every gated register. Sign-off reads a copy without that
# condition, and so do these sessions.
proc handoff_mended {lib work} {
  if {![string match *SEQ* [file tail $lib]]} {
    return $lib
  }
  set file [open $lib]
  set text [read $file]
  close $file
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    handoff_fail handoff_lib "no clock gate arc to mend in $lib"
  }
  file mkdir $work
  set copy $work/[file tail $lib]
  set file [open $copy.part w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.part $copy
  return $copy
}

# Slow and fast Liberty (HANDOFF_SLOW_LIBS, HANDOFF_FAST_LIBS), the netlist, and the level
proc handoff_design {script cell work} {
  sta::set_thread_count $::env(HANDOFF_CORES)
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner [handoff_mended $lib $work/liberty]
    }
  }
  read_verilog $::env(HANDOFF_NETLIST)
  if {![link_design $cell]} {
    handoff_fail $script "$cell does not link"
  }
  # Timed as sign-off times it
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# The names hold slashes and the files declare the divider |: the reader then escapes each
# slash as the netlist reader does, so the session's divider stays /
proc handoff_parasitics {script} {
  foreach corner {slow fast} {
    set spef $::env(HANDOFF_[string toupper $corner]_SPEF)
    if {[catch {read_spef -name $corner -corner $corner $spef} message]} {
      handoff_fail $script "$spef: $message"
    }
  }
}
