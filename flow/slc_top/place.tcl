# Spine units in the order of the data flow, west to east: register port, pose and
# transform, grid, the prefetcher at the centre above the AXI pins, and the pixel unit at
# the east end by the pixel pins. Each is fenced to a stretch of the spine's middle; the
# scheduler, the reset stretch, whose register drives every unit, the spine registers, the
# wake logic and all buffers stay free, along the partitions' pin edges and in the gaps.

set block [ord::get_db_block]
set core [$block getCoreArea]

# The spine between the partition rows
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_part"} {
    lappend rows [$inst getBBox]
  }
}
set spine_bottom 0
set spine_top [$core yMax]
foreach box $rows {
  if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

# Fence edges on whole rows and sites, so that no legal spot of a member lies outside
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
proc on_grid {value origin step} {
  expr {$origin + round(double($value - $origin) / $step) * $step}
}
set fence_bottom [on_grid [expr {$spine_bottom + 0.2 * ($spine_top - $spine_bottom)}] [$core yMin] $row_height]
set fence_top [on_grid [expr {$spine_top - 0.2 * ($spine_top - $spine_bottom)}] [$core yMin] $row_height]

foreach {name units from to} {
  port     {u_regs}           0.00 0.08
  pose     {u_pose u_xform}   0.10 0.28
  grid     {u_grid}           0.30 0.42
  prefetch {u_prefetch}       0.44 0.56
  pixel    {u_pixout}         0.86 1.00
} {
  set left [on_grid [expr {[$core xMin] + $from * [$core dx]}] [$core xMin] $site_width]
  set right [on_grid [expr {[$core xMin] + $to * [$core dx]}] [$core xMin] $site_width]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $fence_bottom $right $fence_top
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match "$unit/*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 912 "place: no cells of $units"
  }
  puts "place: $members cells of $units fenced to $from-$to of the spine"
}
