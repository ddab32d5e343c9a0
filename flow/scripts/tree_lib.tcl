# Clock tree parts of our own, shared by part_tree.tcl and top_tree.tcl (sourced by them).
#
# Sinks are cut into groups by recursive bisection, each group on a buffer at its centroid:
# leaves over registers (made compact by a few rounds of nearest-centre moves), middles over
# leaves. Below a gate's net every register sits three clock cells down: free registers below
# a centre buffer, a middle and a leaf; a unit gate's registers below the gate and a leaf
# (the gate on a feed buffer) or below the gate, a middle and a leaf (the gate on the net).
# Distances in database units.

set ::tree_count 0

# The group of the fence that holds a point, or NULL: a buffer joins it, so that legalizing
# keeps the buffer where it stands instead of pushing it out of the fence
proc tree_fence_group {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [[ord::get_db_block] getGroups] {
          if {[$group getRegion] eq $region} {
            return $group
          }
        }
      }
    }
  }
  return NULL
}

proc tree_buffer {kind master input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set name "ctree_${kind}_$::tree_count"
  incr ::tree_count
  set inst [odb::dbInst_create $block $master $name]
  # A net may not share its name with a cell: Verilog readers refuse the netlist (run 29)
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set group [tree_fence_group $x $y]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  return $output
}

# Location of each terminal: {iterm x y}
proc tree_points {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> x y
    lappend points [list $iterm $x $y]
  }
  return $points
}

proc tree_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 1]}]
    set sy [expr {$sy + [lindex $point 2]}]
  }
  set n [llength $points]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc tree_box_centre {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Points cut into count groups of near equal size: along the longer side of their box, at the
# share of the first half of the count
proc tree_bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $points]) * $first / $count)}]
  return [concat [tree_bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [tree_bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Groups made more compact: each point goes to the nearest centre that still has room (size
# at most a sixth over the mean), nearest points first, and the centres follow their groups;
# bisection alone leaves a group spread where its points lie in separate islands
proc tree_refine {groups} {
  set count [llength $groups]
  set points [concat {*}$groups]
  set room [expr {int(ceil(double([llength $points]) / $count * 7 / 6))}]
  for {set round 0} {$round < 8} {incr round} {
    set centres {}
    foreach group $groups {
      lappend centres [tree_centre $group]
    }
    set choices {}
    foreach point $points {
      lassign $point -> px py
      set order {}
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend order [list $index [expr {abs($px - $cx) + abs($py - $cy)}]]
        incr index
      }
      set order [lrange [lsort -integer -index 1 $order] 0 7]
      lappend choices [list $point [lindex $order 0 1] $order]
    }
    set sizes [lrepeat $count 0]
    set groups [lrepeat $count {}]
    foreach choice [lsort -integer -index 1 $choices] {
      lassign $choice point -> order
      set index [lindex $order 0 0]
      foreach option $order {
        if {[lindex $sizes [lindex $option 0]] < $room} {
          set index [lindex $option 0]
          break
        }
      }
      lset sizes $index [expr {[lindex $sizes $index] + 1}]
      lset groups $index [concat [lindex $groups $index] [list $point]]
    }
    set kept {}
    foreach group $groups {
      if {[llength $group]} {
        lappend kept $group
      }
    }
    set groups $kept
    set count [llength $groups]
  }
  return $groups
}

# Groups whose box is wider and taller than span together halved until none is: sparse
# registers otherwise make leaves of 100 um and more (200 ps of clock slew at the top)
proc tree_split_wide {groups span} {
  set out {}
  foreach group $groups {
    set xs {}
    set ys {}
    foreach point $group {
      lappend xs [lindex $point 1]
      lappend ys [lindex $point 2]
    }
    set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$size > $span && [llength $group] > 1} {
      lappend out {*}[tree_split_wide [tree_bisect $group 2] $span]
    } else {
      lappend out $group
    }
  }
  return $out
}

# One level: each group of points on a buffer at its centroid; returns the buffers' input
# terminals, left unconnected
proc tree_level {kind master points size} {
  set groups [tree_bisect $points [expr {int(ceil(double([llength $points]) / $size))}]]
  if {$kind eq "leaf"} {
    set groups [tree_split_wide [tree_refine $groups] \
      [ord::microns_to_dbu $::env(TREE_LEAF_SPAN)]]
  }
  set inputs {}
  foreach group $groups {
    lassign [tree_centre $group] x y
    set net [tree_buffer $kind $master NULL $x $y]
    foreach point $group {
      [lindex $point 0] connect $net
    }
    lappend inputs [[[$net getFirstOutput] getInst] findITerm A]
  }
  return $inputs
}

# Leaves over sinks, and middles over the leaves where there are more than the fanout or
# where always_middles is set; returns the top level's inputs and the number of levels
proc tree_build {iterms {always_middles 0}} {
  set inputs [tree_level leaf $::env(TREE_LEAF_BUFFER) [tree_points $iterms] $::env(TREE_LEAF)]
  if {!$always_middles && [llength $inputs] <= $::env(TREE_FANOUT)} {
    return [list $inputs 1]
  }
  set inputs [tree_level mid $::env(TREE_BUFFER) [tree_points $inputs] $::env(TREE_FANOUT)]
  return [list $inputs 2]
}

# The loads of a gate's net, disconnected: {gates free}
proc tree_take_loads {net} {
  set gates {}
  set free {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend free $iterm
    }
  }
  return [list $gates $free]
}

# The tree under a gate's net: free registers under a centre buffer at the middle of their
# middles' box, unit gates with their own leaves. A unit gate's loads must all be registers.
# Returns the centre buffer's net, or NULL where there are no free registers.
proc tree_gate {net} {
  lassign [tree_take_loads $net] gates free
  set centre NULL
  if {[llength $free]} {
    lassign [tree_build $free 1] inputs levels
    lassign [tree_box_centre [tree_points $inputs]] x y
    set centre [tree_buffer centre $::env(TREE_BUFFER) $net $x $y]
    foreach input $inputs {
      $input connect $centre
    }
  }
  set fed {}
  foreach gate $gates {
    set output [[[$gate getInst] findITerm GCLK] getNet]
    lassign [tree_take_loads $output] inner loads
    if {[llength $inner]} {
      utl::error FLW 952 "tree: clock gate [[$gate getInst] getName] drives another clock gate"
    }
    lassign [tree_build $loads] inputs levels
    foreach input $inputs {
      $input connect $output
    }
    if {$levels == 2} {
      $gate connect $net
    } else {
      lappend fed $gate
    }
  }
  # Beyond the fanout, the fed gates are split into groups with a feed each. One feed for the
  # prefetch unit's 56 gates carried 140 fF at 110 ps of slew and put those gates' registers
  # about 60 ps after the rest of the unit (run 103)
  if {[llength $fed] > $::env(TREE_FANOUT)} {
    foreach input [tree_level feed $::env(TREE_BUFFER) [tree_points $fed] $::env(TREE_FANOUT)] {
      $input connect $net
    }
  } elseif {[llength $fed]} {
    lassign [tree_centre [tree_points $fed]] x y
    set feed [tree_buffer feed $::env(TREE_BUFFER) $net $x $y]
    foreach gate $fed {
      $gate connect $feed
    }
  }
  return $centre
}

# Registers below a terminal, through buffers and clock gates: their clock pins' names
proc tree_registers {iterm} {
  set inst [$iterm getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found "[[$load getInst] getName]/[[$load getMTerm] getName]"
    } else {
      lappend found {*}[tree_registers $load]
    }
  }
  return $found
}

# Delay buffers ahead of a terminal, beside it
proc tree_delay {iterm count} {
  lassign [$iterm getAvgXY] -> x y
  for {set index 0} {$index < $count} {incr index} {
    set input [$iterm getNet]
    $iterm disconnect
    $iterm connect [tree_buffer delay $::env(TREE_DELAY_BUFFER) $input $x $y]
  }
}

# Mean late arrival over clock pins (ps)
proc tree_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Legalized, and the tree's cells held (FIRM), so that later legalizing moves only new cells.
# Each buffer joined its fence's group when it was made (tree_buffer).
proc tree_legalize {} {
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ctree_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# The tree is complete, so the tree step's call of the builder does nothing
proc tree_skip_builder {} {
  rename ::clock_tree_synthesis ::tree_builder
  proc ::clock_tree_synthesis {args} {
    puts "tree: the clock tree is our own; the builder is not run"
  }
}

# Macro columns: boxes of the macros, merged where they overlap in x, as {x0 x1 y0 y1}
proc tree_macro_columns {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set columns {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 x1 y0 y1
    if {[llength $columns] && $x0 < [lindex $columns end 1]} {
      lassign [lindex $columns end] cx0 cx1 cy0 cy1
      lset columns end [list $cx0 [expr {max($cx1, $x1)}] [expr {min($cy0, $y0)}] [expr {max($cy1, $y1)}]]
    } else {
      lappend columns $box
    }
  }
  return $columns
}

# Zone of a point: the gap between macro columns that holds it beside the macros, or open
# below and above them
proc tree_zone {columns x y} {
  set zone 0
  foreach column $columns {
    lassign $column x0 x1 y0 y1
    if {$y < $y0 || $y >= $y1} {
      return open
    }
    if {$x < $x0} {
      return $zone
    }
    incr zone
  }
  return $zone
}

# Leaves and middles as tree_build with middles, but no group reaches past a macro column.
# A column blocks M1 to M4, and a level routed to M5 has no horizontal layer above it, so a
# wire between two sides of a column goes round its end. The estimate draws it straight
# across: a middle whose leaves lay on both sides read 22 to 44 ps early at each leaf (run 47).
proc tree_build_zoned {iterms} {
  set columns [tree_macro_columns]
  set zones [dict create]
  foreach point [tree_points $iterms] {
    dict lappend zones [tree_zone $columns [lindex $point 1] [lindex $point 2]] $point
  }
  set inputs {}
  dict for {zone points} $zones {
    set leaves [tree_level leaf $::env(TREE_LEAF_BUFFER) $points $::env(TREE_LEAF)]
    set middles [tree_level mid $::env(TREE_BUFFER) [tree_points $leaves] $::env(TREE_FANOUT)]
    puts [format "tree: zone %-5s %5d registers, %3d leaves, %2d middles" $zone [llength $points] \
      [llength $leaves] [llength $middles]]
    lappend inputs {*}$middles
  }
  return $inputs
}

# Delay buffers ahead of a terminal taken out, up to count, nearest first; a buffer counts
# only where it drives the terminal alone. Returns how many went.
proc tree_undelay {iterm count} {
  set block [ord::get_db_block]
  set removed 0
  while {$removed < $count} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ctree_delay_* [[$driver getInst] getName]] \
      || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $iterm connect $input
    incr removed
  }
  return $removed
}

# Mean late delay of the delay buffers (ps), input to output
proc tree_delay_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ctree_delay_* [$inst getName]]} {
      set name [$inst getName]
      set sum [expr {$sum + [get_property [sta::find_pin $name/Y] arrival_max_rise] \
        - [get_property [sta::find_pin $name/A] arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 956 "tree: no delay buffer to measure"
  }
  return [expr {$sum / $count}]
}

# Parasitics from a global route of every net, as the global route step lays it out (its
# signal and clock layer ranges and its layer adjustment, no pin access), without the step's
# repair. tree_route_clear takes the routes off again.
proc tree_route {} {
  set_global_routing_layer_adjustment $::env(TREE_ROUTE_LAYERS) $::env(TREE_ROUTE_ADJUSTMENT)
  set_routing_layers -signal $::env(TREE_ROUTE_LAYERS)
  set_routing_layers -clock $::env(TREE_ROUTE_CLOCK_LAYERS)
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
}

proc tree_route_clear {} {
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
}
