# Clock nets that drive no register: M6 and M7
# The floorplan stage stores the layer range in the database, so a global route that starts
# from an older placement would keep the range it was placed with (run 52 kept M4 and up).
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Incremental routes keep the overflow they cannot clear, for detailed routing to take. With
# the partitions' supply stacks over M6, the incremental route after hold repair stayed in
# FastRoute's loop that reroutes every net through the overflow for over an hour (runs 85, 89
# and 90); run 91 passed the same step in 11 s. The overflow left is in the step's
# congestion reports.
if {[info commands ::slc_global_route] eq ""} {
  rename ::global_route ::slc_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::slc_global_route {*}$args]
  }
}
