set block [ord::get_db_block]

# test clock muxes
# each mux stands in the row beside its functional clock port, so that the
# trunk starts at the west edge and the pclk tree at the east edge
proc place_beside_port {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set mux ""
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      set mux $inst
    }
  }
  if {$mux eq ""} {
    error "clock_root: no mux behind $port_name"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set port_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set west [expr {[$pin xMin] < ([[$block getDieArea] xMax] / 2)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$port_y < [$box yMin] || $port_y >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    if {$west} {
      set x [expr {[$box xMin] + 4 * $site}]
    } else {
      set x [expr {[$box xMax] - 4 * $site - [[$mux getMaster] getWidth]}]
    }
    $mux setOrient [$row getOrient]
    $mux setLocation $x [$box yMin]
    $mux setPlacementStatus PLACED
    set ::clock_mux_$port_name $mux

    # a buffer between the port and the mux
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] ${port_name}_port_buffer]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    set port_net [$bterm getNet]
    set buffered [odb::dbNet_create $block ${port_name}_buffered]
    $buffered setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] eq $mux} {
        $iterm disconnect
        $iterm connect $buffered
      }
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    puts [format "clock_root: %s (%s) beside %s at %.3f %.3f" [$mux getName] [[$mux getMaster] getName] $port_name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box yMin]]]
    return
  }
  error "clock_root: no row at $port_name"
}

place_beside_port clk_core
place_beside_port pclk
