set check_name clock_report

# the port check below shifts the budgets from the clock edge, so the
# constraints are read as before the tree
set ::clock_tree_built 0
source [file join [file dirname [info script]] sta_design.tcl]

set insertion_low [setting STA_INSERTION_MIN 495]
set insertion_high [setting STA_INSERTION_MAX 595]
set skew_limit [setting STA_SKEW_MAX 100]
set slvt_limit [setting STA_SLVT_MAX_PCT 35]
set failures {}
puts $rows [list limits $insertion_low $insertion_high $skew_limit $slvt_limit]

# clk_core sinks: flops and SRAM clock pins, clock gates left out
set sinks {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile_*" *] {
  foreach pin [get_pins -of_objects $sram -filter "name == rclk || name == wclk"] {
    if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend sinks $pin
    }
  }
}
if {![llength $sinks]} {
  give_up "clk_core reaches no register"
}

# insertion by level: the top's own sinks and each partition copy
proc level_of {name} {
  foreach block $::block_names {
    if {[string match $block/* $name]} {
      return $block
    }
  }
  return $::top
}

set times {}
foreach pin $sinks {
  set name [get_full_name $pin]
  dict lappend times [level_of $name] [list $name [arrival $pin rise]]
}
dict set times all [concat {*}[dict values $times]]
dict for {name pins} $times {
  set values [lmap pin $pins {lindex $pin 1}]
  lassign [spread $values] low mean high skew
  set outside [lsort -real -index 1 [lmap pin $pins {
    if {[lindex $pin 1] >= $insertion_low && [lindex $pin 1] <= $insertion_high} continue
    set pin
  }]]
  set result pass
  if {[verdict $high $insertion_high] eq "fail"} {
    lappend failures "insertion $name"
    set result fail
  }
  if {[verdict $skew $skew_limit] eq "fail"} {
    lappend failures "skew $name"
    set result fail
  }
  puts $rows [list latency $level $corner $name [llength $values] $low $mean $high $skew [llength $outside] $result]
  if {[llength $outside] > 6} {
    set outside [concat [lrange $outside 0 2] [lrange $outside end-2 end]]
  }
  foreach pin [expr {$name eq "all" ? {} : $outside}] {
    puts $rows [list outside $level $corner $name {*}$pin]
  }
}

# threshold flavours of the cells with a timing model, taps, fillers and
# macros left out, each partition copy counted
set flavours {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] || [string match TAPCELL* $master]
      || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  set name [level_of [get_full_name $cell]]
  dict incr flavours [list $name $flavour]
  dict incr flavours [list all $flavour]
}
foreach name [concat $top $block_names all] {
  set counts [lmap flavour {SL L R} {expr {[dict exists $flavours [list $name $flavour]] ? [dict get $flavours [list $name $flavour]] : 0}}]
  set cells [tcl::mathop::+ {*}$counts]
  if {!$cells} {
    continue
  }
  set share [expr {100.0 * [lindex $counts 0] / $cells}]
  set result [verdict $share $slvt_limit]
  if {$result eq "fail"} {
    lappend failures "SLVT $name"
  }
  puts $rows [list slvt $level $corner $name $cells {*}$counts $share $result]
}

# port check: the traffic manager and command/address budgets of the
# constraints, against an outside clock whose latency is the insertion cap
# the outside trees are balanced to the cap at SS, and at another corner
# they are taken as faster in the ratio of this tree's mean insertion,
# because they are built from the same cells on the same die
set outside_latency $insertion_high
if {$corner ne "slow" && $top ne $block_name} {
  set reference [setting STA_PORT_REFERENCE]
  if {$reference eq "" || ![file exists $reference]} {
    give_up "no clock rows of the slow corner to scale the outside clock from"
  }
  set slow_mean ""
  set reference_channel [open $reference]
  foreach line [split [read $reference_channel] \n] {
    if {[lindex $line 0] eq "latency" && [lindex $line 2] eq "slow" && [lindex $line 3] eq "all"} {
      set slow_mean [lindex $line 6]
    }
  }
  close $reference_channel
  if {$slow_mean eq ""} {
    give_up "no slow-corner insertion of every sink in $reference"
  }
  lassign [spread [lmap pin [dict get $times all] {lindex $pin 1}]] low_here mean_here
  set outside_latency [expr {$insertion_high * $mean_here / $slow_mean}]
}
if {$top ne $block_name} {
  puts $rows [list outside_clock $level $corner $outside_latency]
}
set sdc_text [split [read [set sdc_channel [open $::env(STA_SDC)]]] \n]
close $sdc_channel
set groups {}
foreach line $sdc_text {
  if {![regexp {^\s*set_(input|output)_delay\s+\{\*\}\$core_clock\s+-(max|min)\s+(-?[0-9.]+)\s+(\[get_ports.*\])\s*$} \
      $line -> direction side budget objects]} {
    continue
  }
  if {[string match *tm_* $objects]} {
    set group "tm ${direction}s"
  } elseif {[string match *_ca_* $objects]} {
    set group "ca ${direction}s"
  } else {
    continue
  }
  set ports [subst $objects]
  if {$direction eq "input"} {
    set_input_delay -clock clk_core -$side [expr {$budget + $outside_latency}] $ports
  } else {
    set_output_delay -clock clk_core -$side [expr {$budget - $outside_latency}] $ports
  }
  dict lappend groups $group $ports
}
# the partition alone has no outside clock of its own, so it gets no port check
foreach group [expr {$top eq $block_name ? {} : {"tm inputs" "tm outputs" "ca outputs"}}] {
  if {![dict exists $groups $group]} {
    give_up "no budget for the $group in [file tail $::env(STA_SDC)]"
  }
  set ports [concat {*}[dict get $groups $group]]
  set selection [expr {[string match *inputs $group] ? "-from" : "-to"}]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack $selection $ports]
    if {![llength $ends]} {
      give_up "no $side path at the $group"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set result [verdict $slack 0 min]
    if {$result eq "fail"} {
      lappend failures "$group $side"
    }
    puts $rows [list port $level $corner $group $side $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] $result]
  }
}
puts $rows [list inputs $level func $corner [file tail [setting STA_NETLIST]] [file tail $spef] \
  [expr {$block_netlist ne "" ? $block_spef : $block_view}] $run]
close $rows

lassign [spread [lmap pin [dict get $times all] {lindex $pin 1}]] low mean high skew
puts [format "%s: %s, %s %s: clk_core %d sinks %.1f..%.1f ps (mean %.1f, skew %.1f)%s" $check_name \
  [expr {[llength $failures] ? "FAIL" : "PASS"}] $level $corner [llength [dict get $times all]] $low $high $mean $skew \
  [expr {[llength $failures] ? ", missed: [join $failures {, }]" : ""}]]
exit [expr {[llength $failures] > 0}]
