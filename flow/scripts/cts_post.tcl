# After the tree: port budgets against the built tree, SRAM clocks ahead of their bank request
# registers, then setup and hold repair
#
# Each SRAM gets a clock buffer of its own, fed from the point above its bank request
# registers' leaf whose arrival comes closest to SRAM_CLOCK_LEAD ps before their mean. Those
# registers launch the address, write data and enables, so the SRAM's 50 ps hold is met by
# the lead and by their clock-to-output, and the read that follows gains the lead.

set ::clock_tree_built 1
read_sdc $::env(SLC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# Times in ps, the session's unit
set lead $::env(SRAM_CLOCK_LEAD)

# Flop behind an input pin, through buffers and inverters
proc launching_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc late_arrival {inst pin} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  return [get_property $sta_pin arrival_max_rise]
}

# Input net of the buffer that drives a net, or NULL
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
    }
  }
  return NULL
}

set db [ord::get_db]
set count 0
foreach entry $::sram_clocks {
  lassign $entry sram root
  set clock_pin [$sram findITerm clk]

  # Bank request registers, their mean late arrival and their most common leaf net
  set flops [dict create]
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "clk"} {
      set flop [launching_flop $iterm]
      if {$flop != "NULL"} {
        dict set flops [$flop getName] $flop
      }
    }
  }
  if {[dict size $flops] == 0} {
    utl::error FLW 920 "cts: no bank request register found for [$sram getName]"
  }
  set sum 0.0
  set leaves [dict create]
  dict for {name flop} $flops {
    set sum [expr {$sum + [late_arrival $flop CLK]}]
    dict incr leaves [[$flop findITerm CLK] getNet]
  }
  set register_mean [expr {$sum / [dict size $flops]}]
  set target [expr {$register_mean - $lead}]
  set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]

  # A buffer of its own beside the pin keeps the SRAM's 25 fF off the tree. It is fed from
  # the leaf's parent, grandparent or the net above, whichever lands nearest the target.
  lassign [$clock_pin getAvgXY] -> pin_x pin_y
  set buffer [odb::dbInst_create [ord::get_db_block] [$db findMaster $::env(SRAM_CLOCK_BUFFER)] \
    "sram_clock_buffer_$count"]
  incr count
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 2.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create [ord::get_db_block] "sram_clock_[$sram getName]"]
  [$buffer findITerm Y] connect $output
  $clock_pin connect $output

  set candidates {}
  set net [parent_net $leaf]
  while {$net != "NULL" && [llength $candidates] < 3} {
    lappend candidates $net
    set net [parent_net $net]
  }
  # A level's own tree (part_tree.tcl) gives the SRAMs a net of their own
  if {[info exists ::tree_sram_net]} {
    set candidates [list $::tree_sram_net]
  }
  if {![llength $candidates]} {
    lappend candidates $leaf
  }
  set best NULL
  set best_error 1e9
  set input [$buffer findITerm A]
  foreach net $candidates {
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([late_arrival $sram clk] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    $input disconnect
  }
  $input connect $best
  set ::sram_register_mean([$sram getName]) $register_mean
}

estimate_parasitics -placement
puts "\nSRAM clocks against their bank request registers (slow corner, late, ps)"
foreach entry $::sram_clocks {
  set sram [lindex $entry 0]
  set register_mean $::sram_register_mean([$sram getName])
  set arrival [late_arrival $sram clk]
  set driver [[[$sram findITerm clk] getNet] getFirstOutput]
  set feed [[[$driver getInst] findITerm A] getNet]
  puts [format "%-24s from %-32s SRAM %6.1f  registers %6.1f  lead %5.1f" [$sram getName] \
    [$feed getName] $arrival $register_mean [expr {$register_mean - $arrival}]]
}

# Hold at the SRAM inputs at FF before repair
proc sram_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "clk"} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
if {[llength $::sram_clocks]} {
  set pins [sram_input_pins]
  set worst 1e6
  set missed 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr missed
    }
  }
  puts [format "\nSRAM input hold before repair: %d pins, worst %.1f ps, %d below zero" \
    [llength $pins] $worst $missed]
  report_checks -path_delay min -corner fast -to [lindex [lsort -command {apply {{a b} {
    expr {[get_property $a slack_min] < [get_property $b slack_min] ? -1 : 1}}}} $pins] 0] -digits 1
}

# Shift paths under one leaf buffer where possible, before hold repair
source $::env(PROJECT_ROOT)/flow/scripts/scan_reorder.tcl
estimate_parasitics -placement

# A level whose tree was balanced on a global route (top_tree.tcl) repairs hold there instead
if {[info exists ::env(CTS_REPAIR_HOLD)] && !$::env(CTS_REPAIR_HOLD)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement

# Buffers left on the SRAM input nets by the repair
if {[llength $::sram_clocks]} {
  set buffers [dict create]
  foreach entry $::sram_clocks {
    set sram [lindex $entry 0]
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "clk"} {
        continue
      }
      set net [$iterm getNet]
      while {$net != "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver == "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          break
        }
        dict set buffers [$inst getName] [[$inst getMaster] getName]
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  set hold 0
  dict for {name master} $buffers {
    if {[regexp {(^|/)hold[0-9]} $name]} {
      incr hold
    }
  }
  puts "\nBuffers on SRAM input nets after repair: [dict size $buffers], of them $hold from hold repair"
  set worst 1e6
  foreach pin [sram_input_pins] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  puts [format "SRAM input hold after repair: worst %.1f ps" $worst]
}
