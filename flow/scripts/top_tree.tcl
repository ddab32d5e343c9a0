# The top's clock tree of our own, sourced by cts_pre.tcl when the level sets TOP_TREE to 1.
#
# The clock enters at the middle of the north edge. The trunk drops down the upper row's centre
# channel to the spine's centre line and splits there as an H-tree of equal branches, one end
# for each partition column. At each end one buffer drives the column's two partition clock
# pins and a tap drives the top's loads nearest that column. Trunk nets carry a rule of double
# width and spacing on M6 and M7. Distances in database units, times in ps.

source $::env(PROJECT_ROOT)/flow/scripts/tree_lib.tcl

set block [ord::get_db_block]
set trunk_master $::env(TREE_TRUNK_BUFFER)
if {[[ord::get_db] findMaster $trunk_master] eq "NULL"} {
  utl::error FLW 954 "top_tree: $trunk_master is not in the database; ASAP7_USE_VT must name SLVT"
}
set spacing [ord::microns_to_dbu $::env(TREE_TRUNK_SPACING)]
set port [$block findBTerm $::env(TREE_CLOCK_PORT)]
set port_net [$port getNet]
set ::top_tree_trunk_nets [list [$port_net getName]]

# Every load leaves the port's net: partition clock pins by column, the rest by nearest column
set partition_pins [dict create]
set top_loads {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] -> x y
    dict lappend partition_pins $x $iterm
  } else {
    lappend top_loads $iterm
  }
}
set columns [lsort -integer [dict keys $partition_pins]]
set pin_y {}
dict for {x pins} $partition_pins {
  foreach iterm $pins {
    lassign [$iterm getAvgXY] -> px py
    lappend pin_y $py
  }
}
set trunk_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
set centre_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]

# A run of the trunk from one point to another: a buffer at its start and repeaters along it,
# no stage longer than the spacing; returns the net that ends at the far point
proc top_tree_run {input from to master spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double($spacing))))}]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [tree_buffer trunk $master $net [expr {round($x0 + ($x1 - $x0) * $stage / double($stages))}] \
      [expr {round($y0 + ($y1 - $y0) * $stage / double($stages))}]]
    lappend ::top_tree_trunk_nets [$net getName]
  }
  return $net
}

# H-tree: from a point on the centre line, one run to the middle of each half of the columns,
# and so on down to single columns; returns {column net} pairs
proc top_tree_split {input x y columns master spacing} {
  if {[llength $columns] == 1} {
    return [list [lindex $columns 0] $input]
  }
  set half [expr {[llength $columns] / 2}]
  set out {}
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set middle [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    set net [top_tree_run $input [list $x $y] [list $middle $y] $master $spacing]
    lappend out {*}[top_tree_split $net $middle $y $part $master $spacing]
  }
  return $out
}

# Drop from the entry buffer under the port to the centre line, then the H-tree
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set entry_y [expr {[[$block getCoreArea] yMax] - [[[ord::get_db] findMaster $trunk_master] getHeight]}]
set drop [top_tree_run $port_net [list $port_x $entry_y] [list $centre_x $trunk_y] $trunk_master $spacing]
set column_nets [top_tree_split $drop $centre_x $trunk_y $columns $trunk_master $spacing]

proc top_tree_nearest {x columns} {
  set best [lindex $columns 0]
  foreach column $columns {
    if {abs($x - $column) < abs($x - $best)} {
      set best $column
    }
  }
  return $best
}

# A root gate whose loads lie nearer several columns is cloned, one copy a column, each
# driving the loads nearest its column: the same cell, enable and test enable (sign-off's
# equivalence proves clock gates as enables)
set clones 0
foreach load $top_loads {
  set gate [$load getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gx gy
  set home [top_tree_nearest $gx $columns]
  set groups [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] -> x y
      dict lappend groups [top_tree_nearest $x $columns] $iterm
    }
  }
  dict for {column iterms} $groups {
    if {$column == $home} {
      continue
    }
    set name "ctree_clone_${clones}"
    incr clones
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    lassign [tree_centre [tree_points $iterms]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set group [tree_fence_group $x $y]
    if {$group ne "NULL"} {
      $group addInst $copy
    }
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend top_loads [$copy findITerm CLK]
  }
}

# A tap's loads beyond TREE_TAP_SPAN from it hang on feed buffers over their groups. Column
# 0's tap drove 51 loads over 136 um, and the register file's gates at its west end took
# their clock 76 to 86 ps after the tap's output at slews up to 265 ps (run 84), which left the
# register file about 28 ps behind the partitions' latest registers.
proc top_tree_feed_far {net} {
  lassign [[$net getFirstOutput] getAvgXY] -> tap_x tap_y
  set span [ord::microns_to_dbu $::env(TREE_TAP_SPAN)]
  set far {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> x y
    if {[$iterm isInputSignal] && abs($x - $tap_x) + abs($y - $tap_y) > $span} {
      lappend far $iterm
    }
  }
  foreach iterm $far {
    $iterm disconnect
  }
  if {[llength $far]} {
    foreach input [tree_level feed $::env(TREE_BUFFER) [tree_points $far] $::env(TREE_FANOUT)] {
      $input connect $net
    }
  }
  puts [format "top_tree: tap %s, %d of its loads on feed buffers" [$net getName] [llength $far]]
}

# Each column end: a buffer for its two partitions, and beside it a tap for the top's loads
# nearest the column, so that the trunk's last nets are alike in every column
set taps [dict create]
foreach load $top_loads {
  lassign [$load getAvgXY] -> x y
  dict lappend taps [top_tree_nearest $x $columns] $load
}
set tap_loads {}
set tap_inputs {}
dict for {column net} $column_nets {
  set pair [tree_buffer pair $trunk_master $net $column $trunk_y]
  lappend ::top_tree_trunk_nets [$pair getName]
  foreach iterm [dict get $partition_pins $column] {
    $iterm connect $pair
  }
  if {![dict exists $taps $column]} {
    continue
  }
  set loads [dict get $taps $column]
  set tap [tree_buffer tap $::env(TREE_BUFFER) $net $column $trunk_y]
  foreach load $loads {
    $load connect $tap
  }
  set tap_input [[[$tap getFirstOutput] getInst] findITerm A]
  set first [llength $tap_loads]
  # Under the tap: each root gate's tree, and the free registers below a centre
  set gates {}
  set free {}
  foreach load $loads {
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      lappend gates $load
    } else {
      lappend free $load
      $load disconnect
    }
  }
  # Each root gate moves to the middle of its first level. The placer leaves a gate beside its
  # enable register: the prefetch unit's stood 120 um from its unit, and its output net read
  # 190 ps of slew at the far end at FF (run 104). The enable path has over half a cycle spare.
  foreach gate $gates {
    set output [[[$gate getInst] findITerm GCLK] getNet]
    tree_gate $output
    set level {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend level $iterm
      }
    }
    set inst [$gate getInst]
    lassign [tree_centre [tree_points $level]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    set group [tree_fence_group $x $y]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    lappend tap_loads $gate
  }
  if {[llength $free]} {
    lassign [tree_build $free 1] inputs levels
    lassign [tree_box_centre [tree_points $inputs]] x y
    set centre [tree_buffer centre $::env(TREE_BUFFER) $tap $x $y]
    foreach input $inputs {
      $input connect $centre
    }
    lappend tap_loads [[[$centre getFirstOutput] getInst] findITerm A]
  }
  top_tree_feed_far $tap
  lappend tap_inputs [list $tap_input [lrange $tap_loads $first end]]
}
puts [format "top_tree: %d columns, %d trunk nets, %d top loads on %d taps (%d of them cloned root gates), %d clock buffers" \
  [llength $columns] [llength $::top_tree_trunk_nets] [llength $top_loads] [dict size $taps] $clones $::tree_count]

# Trunk rule: width and spacing a multiple of the layers' own
set widths {}
set spacings {}
foreach name $::env(TREE_TRUNK_LAYERS) {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend widths $name [expr {$::env(TREE_TRUNK_RULE) * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend spacings $name [expr {$::env(TREE_TRUNK_RULE) * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# The port's own net, a few um from the pin to the entry buffer, keeps the default width. M7
# takes rectangles only, and a double-width wire ending on the minimum-width pin left three
# Rect Only markers at the pin after detailed routing (run 69).
foreach name [lrange $::top_tree_trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net $name
}
puts "top_tree: rule clock_trunk, width $widths, spacing $spacings"

# Other clock ports (reg_clk): their own tree below the port
foreach name $::env(TREE_OTHER_PORTS) {
  set other [[$block findBTerm $name] getNet]
  tree_gate $other
}

# Parasitics as the flow estimates them, except on the trunk's nets, which are estimated on
# the trunk's layers in a pass of their own and read back over the rest: the estimator takes
# one wire for every clock net. At the rule's width the resistance falls by the rule's
# factor; the capacitance is the layer's own, the wider spacing taken to offset the wider
# wire (an estimate). The rule is off the nets during that pass, since some versions of the
# estimator divide by its width themselves. The flow's own wires are the same in both
# directions, so their mean restores them.
proc top_tree_estimate {} {
  set saved {}
  foreach scene [sta::scenes] {
    lappend saved [list $scene [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene] \
      [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]]
  }
  # set_wire_rc -layers would also add the layers' vias to every later estimate
  foreach name $::env(TREE_TRUNK_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $name]
    lassign [est::dblayer_wire_rc $layer] resistance capacitance
    set trunk([$layer getDirection]) [list [expr {$resistance / $::env(TREE_TRUNK_RULE)}] $capacitance]
  }
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  foreach name $::top_tree_trunk_nets {
    [$block findNet $name] setNonDefaultRule NULL
  }
  foreach entry $saved {
    set scene [lindex $entry 0]
    est::set_h_wire_signal_rc_cmd $scene {*}$trunk(HORIZONTAL)
    est::set_v_wire_signal_rc_cmd $scene {*}$trunk(VERTICAL)
    est::set_h_wire_clk_rc_cmd $scene {*}$trunk(HORIZONTAL)
    est::set_v_wire_clk_rc_cmd $scene {*}$trunk(VERTICAL)
  }
  set base [file join $::env(OBJECTS_DIR) top_tree_trunk]
  file delete {*}[glob -nocomplain ${base}*]
  estimate_parasitics -placement -spef_file $base.spef
  foreach name [lrange $::top_tree_trunk_nets 1 end] {
    [$block findNet $name] setNonDefaultRule $rule
  }
  foreach entry $saved {
    lassign $entry scene signal_resistance signal_capacitance clock_resistance clock_capacitance
    est::set_h_wire_signal_rc_cmd $scene $signal_resistance $signal_capacitance
    est::set_v_wire_signal_rc_cmd $scene $signal_resistance $signal_capacitance
    est::set_h_wire_clk_rc_cmd $scene $clock_resistance $clock_capacitance
    est::set_v_wire_clk_rc_cmd $scene $clock_resistance $clock_capacitance
  }
  estimate_parasitics -placement

  set files [lsort [glob ${base}*.spef]]
  foreach file $files {
    set in [open $file]
    set out [open $file.nets w]
    set header 1
    set keep 0
    set found 0
    while {[gets $in line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set header 0
        set keep [expr {[lindex [split $line] 1] in $::top_tree_trunk_nets}]
        incr found $keep
      }
      if {$header || $keep} {
        puts $out $line
      }
    }
    close $in
    close $out
    if {$found != [llength $::top_tree_trunk_nets]} {
      utl::error FLW 955 "top_tree: $found of [llength $::top_tree_trunk_nets] trunk nets in $file"
    }
    if {[llength $files] == 1} {
      read_spef $file.nets
    } else {
      read_spef -corner [string range [file rootname $file] [string length ${base}_] end] $file.nets
    }
  }
}

proc top_tree_view_latency {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *slc_part_slow.lib $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
        return $value
      }
    }
  }
  utl::error FLW 953 "top_tree: no clock tree latency in the partition's slow view"
}

# Balance: delay buffers ahead of each tap load whose registers' mean arrival is early
# against the partitions' registers (pin plus the latency in the partition's slow view).
# Legalized now and held (FIRM), so that later legalizing moves only the delay buffers.
tree_legalize

set ::clock_tree_built 1
read_sdc $::env(SLC_SDC_FILE)
set_propagated_clock [all_clocks]
set latency [top_tree_view_latency]
puts [format "top_tree: partition clock latency %.1f ps in its slow view" $latency]
set step $::env(TREE_DELAY_STEP)
set registers [dict create]
foreach load $tap_loads {
  dict set registers $load [tree_registers $load]
}
# First a chain ahead of each tap for the least early of its loads, then each load's rest
for {set round 0} {$round < $::env(TREE_BALANCE_ROUNDS)} {incr round} {
  if {$round > 0} {
    tree_legalize
  }
  top_tree_estimate
  set sum 0.0
  dict for {column pins} $partition_pins {
    foreach iterm $pins {
      set sum [expr {$sum + [get_property \
        [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]}]
    }
  }
  set target [expr {$sum / [llength $pin_y] + $latency}]
  set early [dict create]
  dict for {load pins} $registers {
    dict set early $load [expr {$target - [tree_mean $pins]}]
    if {$round == 0} {
      puts [format "top_tree: %-40s %5d registers, %6.1f ps early" \
        [[$load getInst] getName] [llength $pins] [dict get $early $load]]
    }
  }
  set added 0
  if {$round == 0} {
    foreach entry $tap_inputs {
      lassign $entry input loads
      set least 1e9
      foreach load $loads {
        set least [expr {min($least, [dict get $early $load])}]
      }
      set count [expr {max(0, int(floor($least / $step)))}]
      tree_delay $input $count
      incr added $count
    }
  } else {
    dict for {load value} $early {
      set count [expr {max(0, int(floor($value / $step + 0.5)))}]
      tree_delay $load $count
      incr added $count
    }
  }
  puts [format "top_tree: round %d, target %.1f ps, %d delay buffers added" $round $target $added]
  if {$round > 0 && $added == 0} {
    break
  }
}
tree_legalize
top_tree_estimate
set means {}
set spreads {}
dict for {load pins} $registers {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [sta::find_pin $pin] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [tree_mean $pins]
  lappend means $mean
  lappend spreads [list [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [[$load getInst] getName] \
    [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
}
set means [lsort -real $means]
puts [format "top_tree: after the balance, the loads' register means lie from %.1f to %.1f ps" \
  [lindex $means 0] [lindex $means end]]
foreach entry [lrange [lsort -real -decreasing -index 0 $spreads] 0 4] {
  puts [format "top_tree: spread %5.1f ps under %-32s %5d registers, %6.1f / %6.1f / %6.1f ps" {*}$entry]
}

# The balance again on a global route of every net. The estimate above takes every wire below
# the taps on M5, where global route lays the leaves on M2 and M3 and the nets above them on
# M6 and M7 with their vias: on run 52's tree, balanced to 440.7 ps, run 58's global route read
# the top's registers at a median of 552.4 ps. Each round sizes the run of delay buffers ahead
# of a tap by its latest load, and each load's own run by the rest, in steps of the delay
# buffers' mean delay on the route. Two routes of one tree differ by 10 to 15 ps on long
# branches (the partition's runs 55 to 57), so the rounds are few. The routes then go. The
# placement's estimate no longer agrees with this balance (run 62: 5,213 hold buffers in the
# tree step against run 52's 1,544), so the top leaves hold repair to global route
# (CTS_REPAIR_HOLD).
proc top_tree_target {partition_pins latency} {
  set names {}
  dict for {column pins} $partition_pins {
    foreach iterm $pins {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set mean [tree_mean $names]
  return [list [expr {$mean + $latency}] $mean]
}

for {set round 0} {$round <= $::env(TREE_ROUTE_ROUNDS)} {incr round} {
  tree_route
  lassign [top_tree_target $partition_pins $latency] target pin_mean
  set step [tree_delay_mean]
  set early [dict create]
  set means {}
  set arrivals {}
  dict for {load pins} $registers {
    dict set early $load [expr {$target - [tree_mean $pins]}]
    lappend means [tree_mean $pins]
    foreach pin $pins {
      lappend arrivals [get_property [sta::find_pin $pin] arrival_max_rise]
    }
  }
  set means [lsort -real $means]
  set arrivals [lsort -real $arrivals]
  set sinks [llength $arrivals]
  puts [format "top_tree: route %d, partition pins %.1f ps, target %.1f ps, delay buffer %.1f ps" \
    $round $pin_mean $target $step]
  puts [format "top_tree: route %d, load means %.1f to %.1f ps, registers %.1f / %.1f / %.1f / %.1f / %.1f ps (min, 10%%, median, 90%%, max)" \
    $round [lindex $means 0] [lindex $means end] [lindex $arrivals 0] \
    [lindex $arrivals [expr {int($sinks * 0.1)}]] [lindex $arrivals [expr {$sinks / 2}]] \
    [lindex $arrivals [expr {int($sinks * 0.9)}]] [lindex $arrivals end]]
  if {$round == $::env(TREE_ROUTE_ROUNDS)} {
    break
  }
  set added 0
  set removed 0
  foreach entry $tap_inputs {
    lassign $entry input loads
    set values [lmap load $loads {dict get $early $load}]
    set least [tcl::mathfunc::min {*}$values]
    set shared 0
    if {$least > 0} {
      set shared [expr {int(floor($least / $step))}]
      tree_delay $input $shared
      incr added $shared
    } elseif {$least < 0} {
      # Run 62 kept four shared buffers ahead of late register file gates, since another
      # load of their tap was on target: that load now gets its delay on its own run
      set shared [expr {-[tree_undelay $input [expr {int(floor(-$least / $step + 0.5))}]]}]
      incr removed [expr {-$shared}]
    }
    foreach load $loads {
      set rest [expr {[dict get $early $load] - $shared * $step}]
      set count [expr {int(floor(abs($rest) / $step + 0.5))}]
      if {$rest > 0} {
        tree_delay $load $count
        incr added $count
      } else {
        incr removed [tree_undelay $load $count]
      }
    }
  }
  puts [format "top_tree: route %d, %d delay buffers added, %d removed" $round $added $removed]
  if {$added == 0 && $removed == 0} {
    break
  }
  tree_legalize
}
tree_route_clear
top_tree_estimate
tree_skip_builder
