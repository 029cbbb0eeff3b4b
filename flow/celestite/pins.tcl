set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# tracks of a layer between two coordinates, in microns
proc tracks_between {layer low high} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set all [$grid getGridY]
  } else {
    set all [$grid getGridX]
  }
  set found {}
  foreach track $all {
    set track [microns $track]
    if {$track >= $low && $track <= $high} {
      lappend found $track
    }
  }
  return $found
}

# ports in order along an edge, spread evenly over the tracks of two layers
# between low and high; the layers take alternate ports
proc place_along_edge {ports side layers low high} {
  set count [llength $ports]
  set shares [llength $layers]
  for {set share 0} {$share < $shares} {incr share} {
    set layer [lindex $layers $share]
    set own {}
    for {set index $share} {$index < $count} {incr index $shares} {
      lappend own [lindex $ports $index]
    }
    set tracks [tracks_between $layer $low $high]
    set room [llength $tracks]
    if {[llength $own] > $room} {
      error "pins: [llength $own] ports on $layer of the $side edge and only $room tracks"
    }
    set step [expr {double($room) / [llength $own]}]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set die [[ord::get_db_block] getDieArea]
    for {set index 0} {$index < [llength $own]} {incr index} {
      set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
      set port [lindex $own $index]
      if {$side in {west east}} {
        set x [microns [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]]
        place_pin -pin_name $port -layer $layer -location [list $x $track] -pin_size [list 0.2 $width] -force_to_die_boundary
      } else {
        set y [microns [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]]
        place_pin -pin_name $port -layer $layer -location [list $track $y] -pin_size [list $width 0.2] -force_to_die_boundary
      }
    }
  }
}

# bus bits from the most significant down
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name || ([regexp {^(.+)\[\d+\]$} $port -> base] && $base eq $name)} {
      lappend bits $port
    }
  }
  if {$bits eq {}} {
    error "pins: no port $name"
  }
  return [lsort -dictionary -decreasing $bits]
}

# middle strip, between the two rows of partitions
set strip_low 0
set strip_high 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "channel"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_high [expr {min($strip_high, [microns [$box yMin]])}]
  } else {
    set strip_low [expr {max($strip_low, [microns [$box yMax]])}]
  }
}
set middle [expr {($strip_low + $strip_high) / 2.0}]
set placed {}

# clock at mid-height of the west edge, on M6
set clock_track [lindex [tracks_between M6 [expr {$middle - 0.1}] [expr {$middle + 0.1}]] 0]
place_pin -pin_name clk_core -layer M6 -location [list [microns [$die xMin]] $clock_track] -pin_size {0.4 0.032} -force_to_die_boundary
lappend placed clk_core

# the tester clock beside it, so that in shift it enters the same trunk
set test_clock_track [lindex [tracks_between M6 [expr {$middle - 0.8}] [expr {$middle - 0.3}]] 0]
place_pin -pin_name scan_clk -layer M6 -location [list [microns [$die xMin]] $test_clock_track] -pin_size {0.4 0.032} -force_to_die_boundary
lappend placed scan_clk

# rst_n beside it, because it closes the traffic manager ports through the
# clk_core reset synchronizer within one period of its fall
set reset_track [lindex [tracks_between M6 [expr {$middle + 0.3}] [expr {$middle + 0.8}]] 0]
place_pin -pin_name rst_n -layer M6 -location [list [microns [$die xMin]] $reset_track] -pin_size {0.4 0.032} -force_to_die_boundary
lappend placed rst_n

# traffic manager on the west edge
# enqueue above the clock, cell output below it, north to south
set north_ports [concat [bus tm_enq_valid] [bus tm_enq_ready] [bus tm_enq_queue] [bus tm_enq_data] \
  [bus tm_deq_valid] [bus tm_deq_ready] [bus tm_deq_queue]]
set south_ports [concat [bus tm_cell_valid] [bus tm_cell_ready] [bus tm_cell_empty] \
  [bus tm_cell_error] [bus tm_cell_queue] [bus tm_cell_data]]
place_along_edge [lreverse $north_ports] west {M4 M6} [expr {$middle + 1.0}] [expr {$strip_high - 1.0}]
place_along_edge [lreverse $south_ports] west {M4 M6} [expr {$strip_low + 1.0}] [expr {$middle - 1.0}]
lappend placed {*}$north_ports {*}$south_ports

# presetn and APB above scan on the east edge
set apb_ports [concat [bus pclk] [bus presetn] [bus apb_sel] [bus apb_enable] [bus apb_write] \
  [bus apb_addr] [bus apb_wdata] [bus apb_rdata] [bus apb_ready] [bus apb_slverr]]
set scan_ports [concat [bus test_mode] [bus scan_en] [bus scan_in] [bus scan_out]]
place_along_edge [lreverse $apb_ports] east {M4 M6} [expr {$middle + 1.0}] [expr {$strip_high - 1.0}]
place_along_edge [lreverse $scan_ports] east {M4 M6} [expr {$strip_low + 1.0}] [expr {$middle - 1.0}]
lappend placed {*}$apb_ports {*}$scan_ports

# PHY ports straight outside the partition pin that they feed
# channels 0 to 3 on the north edge, 4 to 7 on the south edge
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^ch([0-7])_(.+)$} $port -> channel pin]} {
    continue
  }
  set inst [$block findInst u_ch$channel]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "pins: u_ch$channel has no pin $pin for port $port"
  }
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set bbox [$iterm getBBox]
  set x [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
  set y [microns [expr {$channel < 4 ? [$die yMax] : [$die yMin]}]]
  set width [microns [[$tech findLayer $layer] getWidth]]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width 0.2] -force_to_die_boundary
  lappend placed $port
}

# every port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne {}} {
  error "pins: no side for [llength $missing] ports: [lrange $missing 0 9]"
}
puts "pins: [llength $placed] ports placed"
