# Global route of the placed level with ideal clocks, for its overflow and congestion map

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/route_check_congestion.rpt
