set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a net of the name, reusing one that the netlist left without connections
proc named_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return [odb::dbNet_create $block $name]
  }
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "net $name is in use"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a port's buffer, the one that the flow put there or a new one
proc port_buffer {net pin name master x y} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return $inst
    }
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# elements in horizontal bands, north to south or south to north, each band
# walked the other way from the one before
proc serpentine {insts band direction} {
  set entries {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend entries [list $inst $x [expr {$y / $band}]]
  }
  set order [expr {$direction eq "down" ? "-decreasing" : "-increasing"}]
  set result {}
  set previous ""
  set forward 1
  foreach entry [lsort -integer -index 2 $order [lsort -integer -index 1 $entries]] {
    lassign $entry inst x row
    if {$row ne $previous} {
      if {$previous ne ""} {
        lappend result {*}[expr {$forward ? $line : [lreverse $line]}]
        set forward [expr {!$forward}]
      }
      set line {}
      set previous $row
    }
    lappend line $inst
  }
  if {$previous ne ""} {
    lappend result {*}[expr {$forward ? $line : [lreverse $line]}]
  }
  return $result
}

# down the west half of a stripe and back up its east half, so that a chain
# starts and ends near the scan pins on the north edge
proc u_turn {insts band} {
  set entries [lmap inst $insts { list $inst {*}[centre $inst] }]
  set sorted [lmap entry [lsort -integer -index 1 $entries] { lindex $entry 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $band down] [serpentine [lrange $sorted $half end] $band up]
}

# scan flops by clock tree
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
}
foreach root [dict keys $domains] {
  if {$root ni {clk_core rqk0 rqk1}} {
    error "scan flops on the unknown clock $root"
  }
}

# chains of equal length
# the clk_core flops fill the chains in stripes from west to east, and the
# last chain takes both read lanes' rqk flops between its clk_core flops
set core_flops [dict get $domains clk_core]
set lane_flops {}
foreach root {rqk0 rqk1} {
  lappend lane_flops {*}[dict get $domains $root]
}
set total [expr {[llength $core_flops] + [llength $lane_flops]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set entries [lmap inst $core_flops { list $inst {*}[centre $inst] }]
set by_x [lmap entry [lsort -integer -index 1 $entries] { lindex $entry 0 }]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set core_per_chain [expr {($total - $length) / ($chain_count - 1)}]
set first 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {$chain < $chain_count - 1 ? $first + $core_per_chain - 1 : [llength $by_x] - 1}]
  set order [u_turn [lrange $by_x $first $last] $band]
  set first [expr {$last + 1}]
  if {$chain == $chain_count - 1} {
    # the rqk segments go in near the bottom of the U, by the lane regions
    set third [expr {[llength $order] / 3}]
    set order [concat [lrange $order 0 [expr {$third - 1}]] \
      [list lockup] [serpentine [dict get $domains rqk0] $band down] [list lockup] \
      [lrange $order $third [expr {2 * $third - 1}]] \
      [list lockup] [serpentine [dict get $domains rqk1] $band down] [list lockup] \
      [lrange $order [expr {2 * $third}] end]]
  }
  lappend chains $order
}

# the unused scan outputs can share one tie net with other constant outputs,
# so each gets a net of its own
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set output [$block findBTerm scan_out\[$chain\]]
  set shared [$output getNet]
  if {[llength [$shared getBTerms]] > 1} {
    $output disconnect
    if {[$shared getName] eq [$output getName]} {
      $shared rename constant_outputs
    }
    $output connect [named_net scan_out\[$chain\]]
  }
}

# the other constant outputs get a tie cell each beside their pins, since
# the top connects them to nets of their own and one shared tie net would
# short those nets together
set core [$block getCoreArea]
set ties 0
foreach output [$block getBTerms] {
  set shared [$output getNet]
  if {$shared eq "NULL" || [$output getIoType] ne "OUTPUT" || [llength [$shared getBTerms]] < 2} {
    continue
  }
  set tie [driver_of $shared]
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    continue
  }
  $output disconnect
  if {[$shared getName] eq [$output getName]} {
    $shared rename constant_outputs
  }
  set pin [[lindex [$output getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$tie getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$tie getMaster] getHeight])}]
  set own [odb::dbInst_create $block [$tie getMaster] constant_tie$ties]
  $own setLocation $x $y
  $own setPlacementStatus PLACED
  set net [named_net [$output getName]]
  foreach iterm [$shared getITerms] {
    if {[$iterm getInst] eq $tie} {
      [$own findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  $output connect $net
  incr ties
}
puts "scan: $ties constant outputs given tie cells of their own"

# each chain from an input buffer at scan_in to an output buffer at scan_out
# a DLLx1 lockup latch on the launching flop's clock, open while that clock
# is low, gives half a period of hold where the chain changes tree
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set latch [$db findMaster DLLx1_ASAP7_75t_R]
set die [$block getDieArea]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm scan_in\[$chain\]]
  set pin [[lindex [$input getBPins] 0] getBBox]
  set entry [port_buffer [$input getNet] A scan_input$chain $buffer [$pin xMin] [expr {[$die yMax] - 2 * $band}]]
  if {[[$entry findITerm A] getNet] eq "NULL"} {
    [$entry findITerm A] connect [$input getNet]
    [$entry findITerm Y] connect [named_net scan_chain${chain}_in]
  }
  set net [[$entry findITerm Y] getNet]

  set flops 0
  set lockups 0
  set wire 0
  set previous $entry
  set launch ""
  foreach element [lindex $chains $chain] {
    if {$element eq "lockup"} {
      set lockup [odb::dbInst_create $block $latch scan_lockup${chain}_$lockups]
      lassign [centre $launch] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [named_net scan_lockup${chain}_${lockups}_q]
      [$lockup findITerm Q] connect $net
      foreach group [$block getGroups] {
        if {[lsearch -exact [$group getInsts] $launch] >= 0} {
          $group addInst $lockup
        }
      }
      incr lockups
      set previous $lockup
      continue
    }
    set scan_input [$element findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    lassign [centre $previous] x0 y0
    lassign [centre $element] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    set net [[$element findITerm QN] getNet]
    set previous $element
    set launch $element
    incr flops
  }

  # the scan output's tie goes, and its buffer takes the last flop
  set output [$block findBTerm scan_out\[$chain\]]
  set pin [[lindex [$output getBPins] 0] getBBox]
  set port_net [$output getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  set exit [port_buffer $port_net Y scan_output$chain $buffer [$pin xMin] [expr {[$die yMax] - 2 * $band}]]
  set exit_input [$exit findITerm A]
  set old [$exit_input getNet]
  if {$old ne "NULL"} {
    $exit_input disconnect
    set tie [driver_of $old]
    if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $exit_input connect $net
  if {[[$exit findITerm Y] getNet] eq "NULL"} {
    [$exit findITerm Y] connect $port_net
  }

  puts $report [format "chain %d: %4d scan flops, %d lockup latches, %7.1f um between flops, first %s, last %s" \
    $chain $flops $lockups [expr {$wire / double($dbu)}] [[lindex [lindex $chains $chain] 0] getName] [$launch getName]]
}
close $report
puts "scan: [llength $chains] chains of up to $length scan flops stitched"
