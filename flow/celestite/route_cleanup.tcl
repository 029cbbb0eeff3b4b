# the strip's routing is tight around the reorder banks, and the router can
# end with a few violations; they are routed again on the routed database,
# which keeps every sound wire, with another seed at each start, and the
# stage fails if any are left
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_4_cleanup_drc_0.rpt
set left [drt::detailed_route_num_drvs]
puts "route cleanup: $left violations in the routed database"
set start 0
while {$left > 0 && $start < 3} {
  incr start
  detailed_route -or_seed $start -output_drc $::env(REPORTS_DIR)/5_4_cleanup_drc_$start.rpt -verbose 1
  set left [drt::detailed_route_num_drvs]
  puts "route cleanup: $left violations after start $start"
}
if {$left > 0} {
  error "route cleanup: $left violations left after $start starts"
}
write_db $::env(RESULTS_DIR)/5_route.odb
