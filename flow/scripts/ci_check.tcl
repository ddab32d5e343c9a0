# CI gate after global placement: constraints, SRAM placement and supplies

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set failures 0

# Every name in the SDC matches an object
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "ci: SDC: $line"
    incr failures
  }
}

# Every endpoint constrained and every register clocked
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
if {[string trim $setup_log] ne ""} {
  puts "ci: check_setup is not clean"
  incr failures
}

# SRAMs fixed inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ci: $name is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "ci: $name is off the manufacturing grid"
    incr failures
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "ci: $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend placed $inst
}

# Every supply pin on its net by the grid's connection rules, which the timing repair's new
# buffers have not met yet; each grid reaches its pins and the SRAMs
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: $net grid: $message"
    incr failures
  }
}

puts "ci: $failures failures"
if {$failures} {
  exit 1
}
