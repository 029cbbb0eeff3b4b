# once the tree is built, each chain segment between lockup latches visits
# its flops leaf by leaf. A scan input then sees the clock of its own leaf at
# the flop before it, so that hold needs few buffers.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_scan_order.txt w]

proc loads_behind {net} {
  set found {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend found $inst
      } elseif {$pin eq "A" && [string match BUF* $master]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  list $found $buffers
}

# the net that a flop passes on to the next scan input
# a flop whose output also leaves through a port gets a buffer of its own for
# the chain, so that the scan wire adds no load to the port's path
proc scan_output_net {flop} {
  set net [[$flop findITerm QN] getNet]
  set isolated 0
  foreach pattern [expr {[info exists ::env(SCAN_ISOLATED)] ? $::env(SCAN_ISOLATED) : {}}] {
    if {[string match $pattern [$flop getName]]} {
      set isolated 1
    }
  }
  if {!$isolated} {
    return $net
  }
  set block [ord::get_db_block]
  set name scan_isolate_[incr ::scan_isolated]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [$flop getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $output
  return $output
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [$net getName]
}

set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set moved 0
set ::scan_isolated 0
set chain_buffers {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  # a top passes the partitions' chains through, and reorders only its own
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain_index] || $chain_index < $first_chain} {
    continue
  }

  # the chain as stitched, in segments between lockup latches
  set entry [lindex [lindex [loads_behind [$bterm getNet]] 1] 0]
  set net [[$entry findITerm Y] getNet]
  set segments {}
  set segment {}
  set ends {}
  while {1} {
    lassign [loads_behind $net] found buffers
    lappend chain_buffers {*}$buffers
    if {![llength $found]} {
      break
    }
    set element [lindex $found 0]
    if {[string match DLL* [[$element getMaster] getName]]} {
      lappend segments $segment
      lappend ends $element
      set segment {}
      set net [[$element findITerm Q] getNet]
    } else {
      lappend segment $element
      set net [[$element findITerm QN] getNet]
    }
  }
  lappend segments $segment

  # each segment in the order of its leaves' first flops, the flops of a leaf
  # in the order that they had
  set head_net [[$entry findITerm Y] getNet]
  set index 0
  foreach segment $segments {
    set leaves {}
    foreach flop $segment {
      dict lappend leaves [leaf_of $flop] $flop
    }
    set order {}
    dict for {leaf flops} $leaves {
      lappend order {*}$flops
    }
    if {$order ne $segment} {
      incr moved
    }
    set net $head_net
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [scan_output_net $flop]
    }
    # the lockup latch or scan output buffer after the segment
    if {$index < [llength $ends]} {
      set latch [lindex $ends $index]
      [$latch findITerm D] disconnect
      [$latch findITerm D] connect $net
      set head_net [[$latch findITerm Q] getNet]
    } else {
      set exit_buffer [$block findInst scan_output[string range [$bterm getName] 8 end-1]]
      if {$exit_buffer eq "NULL"} {
        error "no scan output buffer for [$bterm getName]"
      }
      [$exit_buffer findITerm A] disconnect
      [$exit_buffer findITerm A] connect $net
    }
    puts $report [format "%-12s segment %d: %4d flops on %3d leaves" [$bterm getName] $index [llength $order] [dict size $leaves]]
    incr index
  }
}

# buffers that drove only scan inputs before the new order go
set removed 0
set left [lsort -unique $chain_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach buffer $left {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    } else {
      lappend kept $buffer
    }
  }
  set left $kept
}
puts $report "$moved segments reordered, $removed chain buffers removed, $::scan_isolated port flops isolated from the chain"
close $report
