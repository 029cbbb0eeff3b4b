# The repair after global routing times the functional mode alone and took
# out the port buffers and hold buffers of the two reset inputs, which left
# the ports driving logic and missed the shift removal checks (run top-15).
# The buffer trees that the reset ports drive are kept as repaired here.
foreach port {rst_n presetn} {
  set nets [get_nets -of_objects [get_ports $port]]
  set kept 0
  set first 1
  while {[llength $nets]} {
    set loads [get_pins -of_objects [lindex $nets 0] -filter "direction == input"]
    set nets [lrange $nets 1 end]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set_dont_touch $cell
        incr kept
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {$first} {
        error "$port drives [get_full_name $load] with no buffer between"
      }
    }
    set first 0
  }
  puts "kept $kept buffers of $port"
}
