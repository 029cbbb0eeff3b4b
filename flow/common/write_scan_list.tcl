set start [clock milliseconds]
set project [file normalize [file join [file dirname [info script]] .. ..]]
set list_file $::env(SCAN_LIST)
file delete $list_file

set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "6_final.odb"}]
if {[file pathtype $database] ne "absolute"} {
  set database [file join $::env(RESULTS_DIR) $database]
}
read_db $database
set block [ord::get_db_block]
set problems {}

proc project_path {path} {
  if {[string first $::project/ $path] == 0} {
    return [string range $path [string length $::project/] end]
  }
  return $path
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "pin $pin of [$inst getName] is unconnected"
  }
  return $net
}

# the source of a clock net as {tree port mux inverted}: the functional port
# whose tree it is, the port that clocks it in shift, the test clock mux
# between the two and whether the clock arrives inverted
proc clock_source {net} {
  if {[info exists ::clock_cache($net)]} {
    lassign $::clock_cache($net) status result
  } else {
    set status [catch {trace_clock $net} result]
    set ::clock_cache($net) [list $status $result]
  }
  if {$status} {
    error $result
  }
  return $result
}

proc trace_clock {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] [$bterm getName] {} 0]
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "net [$net getName] has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    return [clock_source [input_net $driver CLK]]
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [clock_source [input_net $driver A]]
  }
  if {[string match INV* $master]} {
    lassign [clock_source [input_net $driver A]] tree port mux inverted
    return [list $tree $port $mux [expr {!$inverted}]]
  }

  # test clock mux
  # test_mode, asserted in shift, selects scan_clk, so the mux must join
  # exactly test_mode, scan_clk and one functional clock
  set sources {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isOutputSignal] || $input eq "NULL" || [$input getSigType] in {POWER GROUND}} {
      continue
    }
    if {[catch {clock_source $input} source]} {
      error "[$driver getName] ($master) has an input that leads to no port: $source"
    }
    dict set sources [lindex $source 0] $source
  }
  set functional [lsearch -all -inline -not -regexp [dict keys $sources] {^(test_mode|scan_clk)$}]
  if {![dict exists $sources test_mode] || ![dict exists $sources scan_clk] || [llength $functional] != 1} {
    error "[$driver getName] ($master) joins [join [dict keys $sources] {, }], which is no test clock mux"
  }
  set inverted [expr {[lindex [dict get $sources scan_clk] 3] ^ [regexp {^(AOI|OAI|NAND|NOR|XNOR)} $master]}]
  return [list [lindex $functional 0] scan_clk [$driver getName] $inverted]
}

proc clock_text {source} {
  lassign $source tree port mux inverted
  set text [expr {$mux eq "" ? $port : "$port through mux $mux ($tree tree)"}]
  return [expr {$inverted ? "$text, inverted" : $text}]
}

# scan loads behind a net, through buffers and inverters, each as
# {kind object inversions buffers inverters}
# registers count only where asked, because the functional loads of a scan
# flop include other registers
proc scan_loads {net registers} {
  set found {}
  set queue [list [list $net 0 0]]
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current buffers inverters
    if {[info exists seen($current)]} {
      continue
    }
    set seen($current) 1
    set inversions [expr {$inverters % 2}]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port $bterm $inversions $buffers $inverters]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[\d+\]$} $pin]} {
          lappend found [list partition $iterm $inversions $buffers $inverters]
        }
      } elseif {[string match SDFH* $name]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions $buffers $inverters]
        }
      } elseif {[regexp {^(DLL|DHL)} $name]} {
        if {$pin eq "D"} {
          lappend found [list latch $inst $inversions $buffers $inverters]
        }
      } elseif {[string match DFFHQN* $name]} {
        if {$pin eq "D" && $registers} {
          lappend found [list register $inst $inversions $buffers $inverters]
        }
      } elseif {[regexp {^(BUF|HB)} $name] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$buffers + 1}] $inverters]
        }
      } elseif {[string match INV* $name] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $buffers [expr {$inverters + 1}]]
        }
      }
    }
  }
  return $found
}

proc load_name {load} {
  lassign $load kind object
  if {$kind eq "partition"} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

# the partition's own list
# a partition is an abstract here, so its chains are taken from the list
# that this script wrote from the partition's database
proc read_partition_list {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  if {![regexp {^scan chains of (\S+),} [lindex $lines 0] -> design]} {
    error "$path is no scan list"
  }
  set chains {}
  set chain ""
  foreach line $lines {
    if {[regexp {^chain (\d+), (\S+) to (\S+): (\d+) scan flops, (\d+) lockup latches, (?:\d+ retiming registers, )?(inverting|non-inverting),} \
      $line -> chain input output flops lockups parity]} {
      dict set chains $chain [dict create input $input output $output flops $flops lockups $lockups \
        parity [expr {$parity eq "inverting"}]]
      dict set elements $chain {}
    } elseif {[regexp {^chain \d} $line] || ($chain ne "" && [string match "  *" $line])} {
      if {[regexp {^  segment (\d+), (\S+): (\d+) scan flops, first (\S+), last (\S+)$} $line -> index port flops first last]} {
        dict lappend elements $chain [list segment $index $port $flops $first $last]
      } elseif {[regexp {^  lockup latch (\S+) \((\S+)\), clock (\S+)$} $line -> name master port]} {
        dict lappend elements $chain [list lockup $name $master $port]
      } else {
        error "$path: unreadable line: $line"
      }
    }
  }
  dict for {chain parts} $elements {
    dict set chains $chain elements $parts
  }
  return [list $design $chains]
}

set partition_design ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
    set partition_design [[$inst getMaster] getName]
  }
}
if {$partition_design ne ""} {
  if {![info exists ::env(SCAN_PARTITION_LIST)] || ![file exists $::env(SCAN_PARTITION_LIST)]} {
    error "the partition $partition_design needs its scan list in SCAN_PARTITION_LIST"
  }
  lassign [read_partition_list $::env(SCAN_PARTITION_LIST)] listed_design partition_chains
  if {$listed_design ne $partition_design} {
    error "$::env(SCAN_PARTITION_LIST) lists $listed_design, not $partition_design"
  }
}

# chains from each scan input to a scan output
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set chain_ports $index $bterm
  }
}
if {![dict size $chain_ports]} {
  lappend problems "[$block getName] has no scan inputs"
}
set chains {}
array set visited {}
foreach index [lsort -integer [dict keys $chain_ports]] {
  set input [dict get $chain_ports $index]
  set net [$input getNet]
  set from [$input getName]
  set chain [dict create input [$input getName] output "" flops 0 lockups 0 registers 0 parity 0 buffers 0 \
    inverters 0 partition 0 elements {}]
  set take_registers 1
  while {1} {
    if {$net eq "NULL"} {
      lappend problems "chain $index breaks behind $from, whose output is unconnected"
      break
    }
    set loads [scan_loads $net $take_registers]
    if {[llength $loads] == 0} {
      lappend problems "chain $index breaks at net [$net getName] behind $from, which has no scan load"
      break
    }
    if {[llength $loads] > 1} {
      lappend problems "chain $index forks at net [$net getName] behind $from into [join [lmap load $loads { load_name $load }] {, }]"
      break
    }
    lassign [lindex $loads 0] kind object inversions buffers inverters
    dict incr chain parity $inversions
    dict incr chain buffers $buffers
    dict incr chain inverters $inverters
    set from [load_name [lindex $loads 0]]
    if {[info exists visited($from)]} {
      lappend problems "chain $index reaches $from a second time, which chain $visited($from) passed"
      break
    }
    set visited($from) $index
    if {$kind eq "port"} {
      dict set chain output [$object getName]
      break
    }
    if {$kind eq "partition"} {
      set inst [$object getInst]
      regexp {(\d+)} [[$object getMTerm] getName] -> inner
      if {![dict exists $partition_chains $inner]} {
        lappend problems "chain $index enters $from, which the partition's list does not have"
        break
      }
      set listed [dict get $partition_chains $inner]
      if {[dict get $listed input] ne [[$object getMTerm] getName]} {
        lappend problems "chain $index enters $from, where the partition's chain $inner starts at [dict get $listed input]"
        break
      }
      set exit [$inst findITerm [dict get $listed output]]
      if {$exit eq "NULL"} {
        lappend problems "[$inst getName] has no pin [dict get $listed output]"
        break
      }
      set parts {}
      foreach part [dict get $listed elements] {
        set port [lindex $part end-3]
        if {[lindex $part 0] eq "lockup"} {
          set port [lindex $part end]
        }
        if {[catch {clock_source [input_net $inst $port]} source]} {
          lappend problems "the clock pin $port of [$inst getName] leads to no port: $source"
          set source [list ? ? {} 0]
        }
        lappend parts [list {*}$part $source]
      }
      dict set listed elements $parts
      dict lappend chain elements [list partition [$inst getName] $inner $listed]
      dict incr chain flops [dict get $listed flops]
      dict incr chain lockups [dict get $listed lockups]
      dict incr chain parity [dict get $listed parity]
      dict incr chain partition
      set from "[$inst getName]/[dict get $listed output]"
      set net [$exit getNet]
      set take_registers 1
      continue
    }

    # a scan flop, lockup latch or retiming register
    if {[catch {clock_source [input_net $object CLK]} source]} {
      lappend problems "the clock of $from leads to no port: $source"
      set source [list ? ? {} 0]
    }
    set master [[$object getMaster] getName]
    switch $kind {
      flop {
        dict lappend chain elements [list flop $from $source]
        dict incr chain flops
        dict incr chain parity
        set net [[$object findITerm QN] getNet]
      }
      latch {
        dict lappend chain elements [list latch $from $master $source]
        dict incr chain lockups
        set net [[$object findITerm Q] getNet]
      }
      register {
        dict lappend chain elements [list register $from $master $source]
        dict incr chain registers
        dict incr chain parity
        set net [[$object findITerm QN] getNet]
      }
    }
    set take_registers 0
  }
  if {[dict get $chain output] ne "" && [dict get $chain output] ne "scan_out\[$index\]"} {
    lappend problems "chain $index ends at [dict get $chain output]"
  }
  dict set chain parity [expr {[dict get $chain parity] % 2}]
  dict set chains $index $chain
}

# scan outputs and scan flops on no chain
set ends [lmap chain [dict values $chains] { dict get $chain output }]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]] && [$bterm getName] ni $ends} {
    lappend problems "no chain reaches [$bterm getName]"
  }
}
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists visited([$inst getName])]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  lappend problems "[llength $unchained] scan flops are on no chain, such as [lindex $unchained 0]"
}

# lengths that stitching reported
set stitch_report [expr {[info exists ::env(SCAN_CHAINS_REPORT)] ? $::env(SCAN_CHAINS_REPORT) : \
  "$::env(REPORTS_DIR)/3_scan_chains.txt"}]
set file [open $stitch_report]
set stitched {}
set retimed ""
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+): +(\d+) scan flops, (\d+) lockup latches} $line -> index flops lockups]} {
    dict set stitched $index [list $flops $lockups]
  } elseif {[regexp {^(\d+) partition scan outputs and (\d+) partition scan inputs retimed} $line -> outputs inputs]} {
    set retimed [expr {$outputs + $inputs}]
  }
}
close $file
dict for {index chain} $chains {
  if {![dict exists $stitched $index]} {
    if {![dict get $chain partition]} {
      lappend problems "chain $index is missing from $stitch_report"
    }
    continue
  }
  lassign [dict get $stitched $index] flops lockups
  if {$flops != [dict get $chain flops] || $lockups != [dict get $chain lockups]} {
    lappend problems "chain $index has [dict get $chain flops] scan flops and [dict get $chain lockups] lockup latches,\
      where $stitch_report gives $flops and $lockups"
  }
}
dict for {index counts} $stitched {
  if {![dict exists $chains $index]} {
    lappend problems "chain $index of $stitch_report has no scan input"
  }
}
set registers [tcl::mathop::+ 0 {*}[lmap chain [dict values $chains] { dict get $chain registers }]]
if {$retimed ne "" && $retimed != $registers} {
  lappend problems "$registers retiming registers on the chains, where $stitch_report gives $retimed"
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "scan list: $problem"
  }
  error "scan list: [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}] in $database,\
    no list written"
}

# the list
proc segments {elements} {
  set result {}
  set current ""
  foreach element $elements {
    if {[lindex $element 0] ne "flop"} {
      if {$current ne ""} {
        lappend result $current
        set current ""
      }
      lappend result $element
      continue
    }
    lassign $element kind name source
    if {$current ne "" && [lindex $current 1] eq $source} {
      lset current 2 [expr {[lindex $current 2] + 1}]
      lset current 4 $name
    } else {
      if {$current ne ""} {
        lappend result $current
      }
      set current [list segment $source 1 $name $name]
    }
  }
  if {$current ne ""} {
    lappend result $current
  }
  return $result
}

proc parity_text {parity} {
  expr {$parity ? "inverting" : "non-inverting"}
}

file mkdir [file dirname $list_file]
set listing [open $list_file.part w]
puts $listing "scan chains of [$block getName], written by [project_path [file normalize [info script]]] from [project_path $database]"
puts $listing ""
set format "%-5s  %-12s  %-12s  %10s  %14s  %18s  %-13s"
puts $listing [string trimright [format $format chain "scan input" "scan output" "scan flops" "lockup latches" "retiming registers" parity]]
set total 0
dict for {index chain} $chains {
  dict with chain {
    puts $listing [string trimright [format $format $index $input $output $flops $lockups $registers [parity_text $parity]]]
    incr total $flops
  }
}
puts $listing ""
puts $listing "[dict size $chains] chains, $total scan flops"

dict for {index chain} $chains {
  puts $listing ""
  dict with chain {
    set counts "$flops scan flops, $lockups lockup latches"
    if {$registers} {
      append counts ", $registers retiming registers"
    }
    puts $listing "chain $index, $input to $output: $counts, [parity_text $parity],\
      $buffers buffers and $inverters inverters on the path"
  }
  set number 0
  foreach element [segments [dict get $chain elements]] {
    switch [lindex $element 0] {
      segment {
        lassign $element kind source count first last
        puts $listing "  segment [incr number], [clock_text $source]: $count scan flops, first $first, last $last"
      }
      latch {
        lassign $element kind name master source
        puts $listing "  lockup latch $name ($master), clock [clock_text $source]"
      }
      register {
        lassign $element kind name master source
        puts $listing "  retiming register $name ($master), clock [clock_text $source]"
      }
      partition {
        lassign $element kind inst inner listed
        dict with listed {
          puts $listing "  partition $inst chain $inner, $input to $output: $flops scan flops, $lockups lockup latches,\
            [parity_text $parity]"
        }
        foreach part [dict get $listed elements] {
          if {[lindex $part 0] eq "segment"} {
            lassign $part kind inner_index port count first last source
            puts $listing "    segment $inner_index, $inst/$port, [clock_text $source]: $count scan flops,\
              first $inst/$first, last $inst/$last"
          } else {
            lassign $part kind name master port source
            puts $listing "    lockup latch $inst/$name ($master), clock $inst/$port, [clock_text $source]"
          }
        }
      }
    }
  }
}
close $listing
file rename -force $list_file.part $list_file
puts "scan list: [dict size $chains] chains, $total scan flops, written to $list_file in\
  [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
