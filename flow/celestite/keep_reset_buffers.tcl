# The repair after global routing times the functional mode alone and took
# out the port buffers and hold buffers of the two reset inputs, which left
# the ports driving logic and missed the shift removal checks (run top-15).
# The buffer trees that the reset ports drive are kept as repaired here.
# A port that hold repair left without a buffer, since the shift constraints
# time no removal at the synchronizers, gets one in front of its loads.
set inserted 0
foreach port {rst_n presetn} {
  set port_net [get_nets -of_objects [get_ports $port]]
  set masters [lmap load [get_pins -of_objects $port_net -filter "direction == input"] {
    get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name
  }]
  if {[llength [lsearch -all -inline -not -regexp $masters {^(BUF|HB)}]]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port_net -buffer_name ${port}_port -net_name ${port}_port
    incr inserted
  }
}
if {$inserted} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# The clk_core synchronizer's stages take rst_n behind the port's first
# buffer, ahead of the hold padding, which only the bypass paths of shift
# need. Their clear starts the fall that must reach the traffic manager
# ports within a period, and shift times no removal at them.
set port_load [lindex [get_pins -of_objects [get_nets -of_objects [get_ports rst_n]] -filter "direction == input"] 0]
set first_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $port_load] -filter "direction == output"]]
set stage_pins [get_pins {u_core_reset_sync.stage*/RESETN}]
if {[llength $stage_pins] != 2} {
  error "rst_n: [llength $stage_pins] stage clears of the clk_core synchronizer, not 2"
}
foreach pin $stage_pins {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $first_net]
}
puts "rst_n: [llength $stage_pins] stage clears of the clk_core synchronizer moved to [get_full_name $first_net]"
estimate_parasitics -placement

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
