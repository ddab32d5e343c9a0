# Registers that drive a clock gate's enable, clocked earlier (sourced by cts_post.tcl).
#
# A root clock gate samples its enable at the top of its tree, while the register that drives
# the enable is clocked at the bottom of a tree balanced against the partitions' registers:
# the top's own root gates, and the root gates inside the partitions behind their rst_n and
# wake pins, lose that latency on the enable path. Each such register whose enable path
# misses setup is hung, through a buffer of its own, on a net higher up its own branch
# (through buffers only, never across a clock gate), early by what the enable path misses plus
# EARLY_ENABLE_MARGIN ps, and by no more than its own data input can give up keeping the same
# margin. Times in ps.

set margin $::env(EARLY_ENABLE_MARGIN)

proc early_setup_slack {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1e6
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

# Input net of the buffer that drives a net, or NULL at anything else (a gate, the port)
proc early_parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return NULL
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}

# Enable pins: the clock gates' ENA, and the partitions' rst_n and wake pins
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend enable_pins "[$inst getName]/ENA"
  } elseif {$master eq "slc_part"} {
    lappend enable_pins "[$inst getName]/rst_n" "[$inst getName]/wake"
  }
}

# The registers behind missed enable paths, each with the most it should move
set wanted [dict create]
foreach pin_name $enable_pins {
  set slack [early_setup_slack $pin_name]
  if {$slack >= 0} {
    continue
  }
  foreach path_end [find_timing_paths -to [sta::find_pin $pin_name] -path_delay max \
      -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set path_slack [get_property $path_end slack]
    if {$path_slack >= 0} {
      continue
    }
    # A register's paths start at its clock pin; a port's at the port
    if {![regexp {^(.*)/[^/]+$} [get_full_name [get_property $path_end startpoint]] -> name]} {
      continue
    }
    set start_inst [[ord::get_db_block] findInst $name]
    if {$start_inst eq "NULL" || ![[$start_inst getMaster] isSequential]} {
      continue
    }
    set need [expr {$margin - $path_slack}]
    if {![dict exists $wanted $name] || [dict get $wanted $name] < $need} {
      dict set wanted $name $need
    }
  }
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set moved 0
puts "\nEnable registers clocked earlier (slow corner, late, ps)"
dict for {name need} $wanted {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    continue
  }
  # What the register's own inputs can give up
  set input_slack 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      set net_name [[$iterm getNet] getName]
      if {[regexp {^(VDD|VSS)} $net_name]} {
        continue
      }
      set input_slack [expr {min($input_slack, \
        [early_setup_slack "$name/[[$iterm getMTerm] getName]"])}]
    }
  }
  set shift [expr {min($need, $input_slack - $margin)}]
  if {$shift < 10} {
    puts [format "%-40s needs %6.1f, inputs allow %6.1f: left" $name $need [expr {$input_slack - $margin}]]
    continue
  }
  set arrival [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
  set target [expr {$arrival - $shift}]

  # A buffer of its own beside the register, so that a net higher up, which may end far away,
  # drives one pin near its own end only. The highest net of the branch that leaves the
  # register no earlier than the target is kept.
  set original [$clock_iterm getNet]
  lassign [$clock_iterm getAvgXY] -> pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master "early_enable_buffer_$moved"]
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 2.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "early_enable_clock_$moved"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $clock_iterm disconnect
  $clock_iterm connect $output
  set input [$buffer findITerm A]
  set best NULL
  set best_arrival 0
  set net [early_parent_net $original]
  while {$net ne "NULL"} {
    $input connect $net
    estimate_parasitics -placement
    set now [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
    $input disconnect
    if {$now < $target} {
      break
    }
    set best $net
    set best_arrival $now
    set net [early_parent_net $net]
  }
  if {$best eq "NULL" || $best_arrival > $arrival - 10} {
    $clock_iterm disconnect
    $clock_iterm connect $original
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    puts [format "%-40s needs %6.1f: no higher net on its branch" $name $shift]
    continue
  }
  $input connect $best
  estimate_parasitics -placement
  set now [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
  puts [format "%-40s from %7.1f to %7.1f (wanted %7.1f) on %s" $name $arrival $now $target [$best getName]]
  incr moved
}
puts "Enable registers moved: $moved of [dict size $wanted]"
