# write lanes
# the top's part of each write lane, from the partition pin through the port
# buffer to the port, keeps its cells and wires, so that data and wck stay
# matched; repair would otherwise pad the data for hold in one mode and
# break setup against wck in the other
foreach port [get_ports {ch*_wr*_data[*] ch*_wr*_en ch*_wck*}] {
  set net [get_nets -of_objects $port]
  while {1} {
    set_dont_touch $net
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] eq "channel"} {
      break
    }
    set_dont_touch $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
