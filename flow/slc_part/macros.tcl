# SRAMs of the ring: four columns of two on the far side from the spine edge

# Macro k is bank {parity, phase} = {k[2], k[1:0]}. Each pair of columns has parity 0 on its
# west side and parity 1 on its east side, pins facing the channel between them. The pairs
# stand back to back in the middle of the width, so the read wires of all eight macros meet
# below the centre of the block.

set block [ord::get_db_block]
set core [$block getCoreArea]
set channel 14.0
set stack_gap 1.08

# Bank index: the one number in the instance names that runs 0 to 7
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 901 "macros: [llength $macros] fakeram_256x64 found, 8 expected"
}
set field_count [llength [regexp -all -inline {\d+} [[lindex $macros 0] getName]]]
set bank_field -1
for {set field 0} {$field < $field_count} {incr field} {
  set values {}
  foreach inst $macros {
    lappend values [lindex [regexp -all -inline {\d+} [$inst getName]] $field]
  }
  if {[lsort -integer $values] eq {0 1 2 3 4 5 6 7}} {
    set bank_field $field
  }
}
if {$bank_field < 0} {
  utl::error FLW 902 "macros: no number 0 to 7 tells the banks apart"
}

set master [[lindex $macros 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set block_width [expr {4 * $width + 2 * $channel}]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [ord::dbu_to_microns [$core dx]]
set left [expr {$core_left + ($core_width - $block_width) / 2}]

# Column left edges and orientations, west to east: parity 0 (pins east), channel,
# parity 1 (pins west), then the second pair alike
set column_x [list $left \
  [expr {$left + $width + $channel}] \
  [expr {$left + 2 * $width + $channel}] \
  [expr {$left + 3 * $width + 2 * $channel}]]
set column_orient {MY R0 MY R0}

foreach inst $macros {
  set bank [lindex [regexp -all -inline {\d+} [$inst getName]] $bank_field]
  set parity [expr {$bank >> 2}]
  set phase [expr {$bank & 3}]
  # Phases 0 and 1 in the west pair, 2 and 3 in the east; the even phase nearer the spine
  set column [expr {2 * ($phase >> 1) + $parity}]
  set slot [expr {$phase & 1}]
  set x [lindex $column_x $column]
  # A gap between the two macros of a column keeps their facing M4 pins apart
  set y [expr {$core_top - (2 - $slot) * $height - (1 - $slot) * $stack_gap}]
  # M4 pins on the 48 nm track grid
  set y [expr {floor($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $column_orient $column]
  puts "macros: bank $bank ([$inst getName]) column $column slot $slot at $x $y"
}

# Channels: the macros' pins and wires only. No layer of the partition runs horizontally
# over an SRAM, so logic that the placer puts in one channel can reach the other one only
# through the channel mouths; a soft blockage keeps it in the band below, and repair
# buffers may still go in.
foreach west {0 2} {
  set left_edge [expr {[lindex $column_x $west] + $width}]
  set right_edge [lindex $column_x [expr {$west + 1}]]
  set bottom [expr {floor(($core_top - 2 * $height - $stack_gap) / 0.048) * 0.048}]
  set channel_box [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left_edge] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right_edge] [ord::microns_to_dbu $core_top]]
  $channel_box setSoft
  puts "macros: channel $left_edge-$right_edge soft blockage"
}
