# Clock trunk to the partitions (sourced by cts_post.tcl when the level sets PARTITION_TRUNK).
#
# The tree builder puts the partitions on its macro tree from the west port and reached their
# pins at about 530 ps. Here they hang on an H-tree of our own along the spine's centre line:
# a chain from the port to the centre, then equal halves down to one buffer per column, which
# feeds the partition above and the one below. The top's own registers keep the builder's
# tree, and a delay chain at its root puts their mean arrival on the partitions' registers'
# mean (pin arrival plus the latency in the partition's timing view). Times in ps.

# Hook scripts run inside a procedure, so what the procedures below share is global
set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set delay_master [$db findMaster $::env(CTS_BUF_LIST)]
set ::trunk_spacing [ord::microns_to_dbu $::env(TRUNK_SPACING)]
set ::trunk_count 0

# Partition pins by column, west to east
set columns [dict create]
set pin_y {}
foreach entry $::partition_clocks {
  lassign $entry inst net
  lassign [[$inst findITerm clk] getAvgXY] -> x y
  dict lappend columns $x [$inst findITerm clk]
  lappend pin_y $y
}
set column_x [lsort -integer [dict keys $columns]]
set ::trunk_y [expr {round(([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0)}]

# A buffer joins the group of the fence it stands in, so that legalizing keeps it there
proc trunk_fence_group {x y} {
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

proc trunk_buffer {input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master "partition_trunk_$::trunk_count"]
  set output [odb::dbNet_create $block "partition_trunk_$::trunk_count"]
  incr ::trunk_count
  $output setSigType CLOCK
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set group [trunk_fence_group $x $y]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers from x0 to x1 along the centre line, no further apart than the spacing; the last
# stands at x1
proc trunk_chain {input x0 x1} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / double($::trunk_spacing))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_buffer $net [expr {$x0 + ($x1 - $x0) * $step / $steps}] $::trunk_y]
  }
  return $net
}

# Halves of the column list, each led from the mean of its columns
proc trunk_split {input x columns} {
  if {[llength $columns] == 1} {
    foreach iterm $::trunk_column_pins([lindex $columns 0]) {
      $iterm connect $input
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set sum 0
    foreach column $part {
      incr sum $column
    }
    set mean [expr {round(double($sum) / [llength $part])}]
    trunk_split [trunk_chain $input $x $mean] $mean $part
  }
}
foreach x $column_x {
  set ::trunk_column_pins($x) [dict get $columns $x]
}

set port_net [[$block findBTerm $::env(TRUNK_CLOCK_PORT)] getNet]
set port_loads [$port_net getITerms]
set port_box [lindex [[$block findBTerm $::env(TRUNK_CLOCK_PORT)] getBPins] 0]
set port_x [[lindex [$port_box getBoxes] 0] xMax]
set centre_x [expr {round(([lindex $column_x 0] + [lindex $column_x end]) / 2.0)}]
set entry [trunk_buffer $port_net [expr {$port_x + [ord::microns_to_dbu 4.0]}] $::trunk_y]
trunk_split [trunk_chain $entry $port_x $centre_x] $centre_x $column_x
puts "partition trunk: $::trunk_count buffers to [llength $::partition_clocks] partition clock pins"

# Mean arrival at the partitions' registers and at the top's own
proc trunk_view_latency {} {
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
  utl::error FLW 940 "partition trunk: no clock tree latency in the partition's slow view"
}
proc trunk_means {} {
  estimate_parasitics -placement
  set latency [trunk_view_latency]
  set sum 0.0
  foreach entry $::partition_clocks {
    set sum [expr {$sum + [get_property [sta::find_pin "[[lindex $entry 0] getName]/clk"] arrival_max_rise]}]
  }
  set partitions [expr {$sum / [llength $::partition_clocks] + $latency}]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $::env(TRUNK_CLOCK_PORT)]] -filter "is_clock==1"] {
    if {[regexp {^(slc_part|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [list $partitions [expr {$sum / $count}]]
}

# Delay chain ahead of the later side: the builder's tree from the port, or this trunk
proc trunk_undo {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

lassign [trunk_means] partitions top
puts [format "partition trunk: registers' mean arrival, partitions %.1f, top %.1f" $partitions $top]
if {$partitions > $top} {
  set head $port_loads
} else {
  set head [list [[$block findInst partition_trunk_0] findITerm A]]
}
set location [list [ord::dbu_to_microns [expr {$port_x + [ord::microns_to_dbu 6.0]}]] \
  [ord::dbu_to_microns $::trunk_y]]
set delays 0
while {$delays < 40} {
  set before [expr {abs($partitions - $top)}]
  set pins {}
  foreach iterm $head {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell [$delay_master getName] -net [$port_net getName] -load_pins $pins \
    -location $location -buffer_name trunk_delay_$delays
  set buffer [[[[lindex $head 0] getNet] getFirstOutput] getInst]
  lassign [trunk_means] partitions top
  if {abs($partitions - $top) >= $before} {
    trunk_undo $buffer
    lassign [trunk_means] partitions top
    break
  }
  set head [list [$buffer findITerm A]]
  incr delays
}
puts [format "partition trunk: %d delay buffers; partitions %.1f, top %.1f" $delays $partitions $top]
foreach entry $::partition_clocks {
  set name "[[lindex $entry 0] getName]/clk"
  puts [format "  %-14s %7.1f" $name [get_property [sta::find_pin $name] arrival_max_rise]]
}
