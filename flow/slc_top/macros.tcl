# Partitions in two rows of four about the spine: strips 0 to 3 above it, west to east, and
# strips 4 to 7 below it, mirrored about x so that every partition's pins face the spine

set block [ord::get_db_block]
set core [$block getCoreArea]
set channel 12.0
set track 0.048

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_part"} {
    lappend parts $inst
  }
}
if {[llength $parts] != 8} {
  utl::error FLW 911 "macros: [llength $parts] slc_part found, 8 expected"
}

set master [[lindex $parts 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
# Columns on the M5 track grid, so that the partitions' pins and straps meet the top's tracks
set pitch [expr {$track * floor(($width + $channel) / $track)}]
set row_width [expr {3 * $pitch + $width}]
set core_left [ord::dbu_to_microns [$core xMin]]
set left [expr {$track * floor(($core_left + ([ord::dbu_to_microns [$core dx]] - $row_width) / 2) / $track)}]
set upper_y [expr {[ord::dbu_to_microns [$core yMax]] - $height}]
set lower_y [ord::dbu_to_microns [$core yMin]]

foreach inst $parts {
  set strip [regexp -inline {\d+} [$inst getName]]
  set x [expr {$left + ($strip % 4) * $pitch}]
  if {$strip < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX
  }
  puts "macros: strip $strip ([$inst getName]) at $x"
}
