set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# the clock port behind a clock pin, through clock gates, buffers and the
# test clock muxes, whose functional input is the port itself
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isOutputSignal] || $input eq "NULL"} {
          continue
        }
        foreach bterm [$input getBTerms] {
          if {[$bterm getName] in {clk_core pclk}} {
            return [$bterm getName]
          }
        }
      }
      return ""
    }
  }
  return ""
}

# elements in strips of the given width across one axis, the strips walked in
# the given direction and each strip the other way from the one before
proc snake {insts width axis direction} {
  set across [expr {$axis eq "x" ? 1 : 2}]
  set along [expr {$axis eq "x" ? 2 : 1}]
  set entries {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set position [expr {$axis eq "x" ? $x : $y}]
    lappend entries [list $inst $x $y [expr {$position / $width}]]
  }
  set order [expr {$direction eq "down" ? "-decreasing" : "-increasing"}]
  set result {}
  set previous ""
  set forward 1
  set line {}
  foreach entry [lsort -integer -index 3 $order [lsort -integer -index $along $entries]] {
    set strip [lindex $entry 3]
    if {$strip ne $previous && $previous ne ""} {
      lappend result {*}[expr {$forward ? $line : [lreverse $line]}]
      set forward [expr {!$forward}]
      set line {}
    }
    set previous $strip
    lappend line [lindex $entry 0]
  }
  lappend result {*}[expr {$forward ? $line : [lreverse $line]}]
  return $result
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk_core pclk}} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
}

# the top's own chains
# the scan ports are on the east edge, so each chain takes a band of the
# strip, runs west along its north half and comes back along its south half;
# the pclk flops of the APB bridge end the last chain, behind a lockup latch
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count 4
set core_flops [dict get $domains clk_core]
set band_width [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_y [lmap entry [lsort -integer -decreasing -index 1 [lmap inst $core_flops { list $inst [lindex [centre $inst] 1] }]] { lindex $entry 0 }]
set per_chain [expr {([llength $by_y] + $chain_count - 1) / $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $by_y [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [snake [lrange $band 0 [expr {$half - 1}]] $band_width x down] \
    [snake [lrange $band $half end] $band_width x up]]
  if {$chain == $chain_count - 1 && [dict exists $domains pclk]} {
    set middle [expr {[llength $order] / 2}]
    set order [concat [lrange $order 0 [expr {$middle - 1}]] [list lockup] \
      [snake [dict get $domains pclk] $band_width x up] [list lockup] [lrange $order $middle end]]
  }
  lappend chains $order
}

# each chain from a buffer at scan_in to a buffer at scan_out
# a DLLx1 lockup latch on the launching flop's clock, open while that clock
# is low, gives half a period of hold where the chain changes clock
set die [$block getDieArea]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_chain + $chain}]
  set input [$block findBTerm scan_in\[$index\]]
  set pin [[lindex [$input getBPins] 0] getBBox]
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [named_net scan_in\[$index\]]
    $input connect $input_net
  }
  set entry [new_cell BUFx2_ASAP7_75t_R scan_input$index [expr {[$pin xMin] - 2 * $dbu}] [$pin yMin]]
  [$entry findITerm A] connect $input_net
  set net [named_net scan_chain${index}_in]
  [$entry findITerm Y] connect $net

  set flops 0
  set lockups 0
  set wire 0
  set previous $entry
  set launch ""
  foreach element [lindex $chains $chain] {
    if {$element eq "lockup"} {
      set lockup [new_cell DLLx1_ASAP7_75t_R scan_lockup${index}_$lockups {*}[centre $launch]]
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [named_net scan_lockup${index}_${lockups}_q]
      [$lockup findITerm Q] connect $net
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
  set output [$block findBTerm scan_out\[$index\]]
  set pin [[lindex [$output getBPins] 0] getBBox]
  set old [$output getNet]
  $output disconnect
  # a constant net that took the port's name would clash with it in a netlist
  if {$old ne "NULL" && [$old getName] eq [$output getName]} {
    $old rename constant_scan_out$index
  }
  if {$old ne "NULL"} {
    set tie [driver_of $old]
    if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  set exit [new_cell BUFx2_ASAP7_75t_R scan_output$index [expr {[$pin xMin] - 2 * $dbu}] [$pin yMin]]
  [$exit findITerm A] connect $net
  set port_net [named_net scan_out_port$index]
  [$exit findITerm Y] connect $port_net
  $output connect $port_net

  puts $report [format "chain %d: %4d scan flops, %d lockup latches, %7.1f um between flops, first %s, last %s" \
    $index $flops $lockups [expr {$wire / double($dbu)}] [[lindex [lindex $chains $chain] 0] getName] [$launch getName]]
}

# partition chains
# each partition's scan output and scan input is registered once in the top,
# about halfway to the east edge, so that no way between a partition and the
# scan ports needs more than a period in functional operation
set core_clock [[[$block findInst u_ch0] findITerm clk_core] getNet]
set east [$die xMax]
set retimed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] || $index >= $first_chain} {
    continue
  }
  # back from the port, through any buffers, to the partition's pin
  set net [$bterm getNet]
  set source ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "channel"} {
      set source $driver
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$source eq ""} {
    error "scan_out\[$index\] is not driven by a partition"
  }

  # the flop takes the partition's pin, and the loads of that net move behind it
  set box [$source getBBox]
  set x [expr {([$box xMin] + $east) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set flop [new_cell DFFHQNx2_ASAP7_75t_R scan_retime$index $x $y]
  set retimed_net [named_net scan_retime${index}_q]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $retimed_net
    }
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $retimed_net
  }
  [$flop findITerm D] connect $net
  [$flop findITerm CLK] connect $core_clock
  [$flop findITerm QN] connect $retimed_net
  incr retimed
}

# the partitions' scan inputs are registered the same way on their way in
set retimed_inputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "channel"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + $east) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name scan_retime_in_[$inst getName]_[regsub -all {[^0-9]} [[$iterm getMTerm] getName] {}]
    set flop [new_cell DFFHQNx2_ASAP7_75t_R $name $x $y]
    $iterm disconnect
    [$flop findITerm D] connect $net
    [$flop findITerm CLK] connect $core_clock
    set retimed_net [named_net ${name}_q]
    [$flop findITerm QN] connect $retimed_net
    $iterm connect $retimed_net
    incr retimed_inputs
  }
}
puts $report "$retimed partition scan outputs and $retimed_inputs partition scan inputs retimed"
close $report
puts "scan: $chain_count top chains stitched, $retimed partition scan outputs and $retimed_inputs inputs retimed"
