# Placed timing at the slow corner with ideal clocks, density, overflow and a picture

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "\nSetup at SS, 5% OCV, 28 ps uncertainty"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {input_pin} -format summary
report_checks -path_delay max -digits 1

puts "\nDensity"
report_design_area

# Overflow at the end of global placement: density, then the placer's routing estimate
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
foreach line [split [read $log] \n] {
  regexp {^\s+\d+ \|\s+([0-9.]+) \|} $line -> density_overflow
  regexp {Total routing overflow: ([0-9.]+)} $line -> routing_overflow
  regexp {Number of overflowed tiles: (.*)} $line -> routing_tiles
}
close $log
puts "Global placement: density overflow $density_overflow, routing overflow $routing_overflow, overflowed tiles $routing_tiles"

gui::show "source $::env(PROJECT_ROOT)/flow/scripts/picture.tcl" false
