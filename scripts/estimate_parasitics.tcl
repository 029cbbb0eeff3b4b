# netlist and estimated parasitics of a placed or globally routed level, for
# the timing checks before its final extraction
source [file join [file dirname [info script]] sta_libraries.tcl]
set database $::env(STA_DATABASE)
if {![file readable $database]} {
  puts "missing file '$database'"
  exit 1
}
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

if {[grt::have_routes]} {
  estimate_parasitics -global_routing -spef_file $::env(STA_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(STA_SPEF)
}
write_verilog $::env(STA_NETLIST)
