set check_name lane_report
source [file join [file dirname [info script]] sta_design.tcl]

set insertion_limit [setting STA_RQK_INSERTION_MAX 150]
set spread_limit [setting STA_RQK_SPREAD_MAX 20]
set skew_limit [setting STA_WRITE_SKEW_MAX 40]
set failures {}
puts $rows [list limits $insertion_limit $spread_limit $skew_limit]

# lanes of every placement, or of the partition's own ports
if {[llength $block_names]} {
  set placements [lmap block $block_names {
    if {![regexp {([0-9]+)$} $block -> channel]} {
      give_up "no channel number in $block"
    }
    list $block ch${channel}_
  }]
} else {
  set placements [list [list $top ""]]
}

proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    give_up "no $side path [join $args]"
  }
  get_property [lindex $ends 0] slack
}

proc judge {name result} {
  if {$result eq "fail"} {
    lappend ::failures $name
  }
  return $result
}

set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
foreach placement $placements {
  lassign $placement block prefix
  foreach lane {0 1} {

    # read lane: rqk insertion to every register of the lane, and capture
    # of the data from the port budgets
    set clock ${prefix}rqk$lane
    if {![llength [get_clocks -quiet $clock]]} {
      give_up "no clock $clock"
    }
    set sinks [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    if {![llength $sinks]} {
      give_up "$clock reaches no register"
    }
    lassign [spread [lmap pin $sinks {arrival $pin rise}]] low mean high spread
    set data [get_ports "${prefix}rd${lane}_data[*] ${prefix}rd${lane}_valid"]
    if {[llength $data] != 37} {
      give_up "read lane ${prefix}rd$lane has [llength $data] ports, not 37"
    }
    set setup [worst_slack max -from $data]
    set hold [worst_slack min -from $data]
    puts $rows [list read $level $corner $block rd$lane [llength $sinks] $low \
      $high [judge "$block rd$lane insertion" [verdict $high $insertion_limit]] \
      $spread [judge "$block rd$lane spread" [verdict $spread $spread_limit]] \
      $setup [judge "$block rd$lane setup" [verdict $setup 0 min]] \
      $hold [judge "$block rd$lane hold" [verdict $hold 0 min]]]

    # write lane: data and enable against wck at the pins; the data leave on
    # the rise of clk_core and wck rises half a period later
    set wck [get_ports -quiet ${prefix}wck$lane]
    if {![llength $wck]} {
      give_up "no port ${prefix}wck$lane"
    }
    set clock_time [expr {[arrival $wck rise] - $half_period}]
    set data [get_ports "${prefix}wr${lane}_data[*] ${prefix}wr${lane}_en"]
    if {[llength $data] != 37} {
      give_up "write lane ${prefix}wr$lane has [llength $data] ports, not 37"
    }
    set skews {}
    foreach port $data {
      foreach edge {rise fall} {
        lappend skews [expr {[arrival $port $edge] - $clock_time}]
      }
    }
    lassign [spread $skews] low mean high
    set skew [expr {max(abs($low), abs($high))}]
    set setup [worst_slack max -to $data]
    set hold [worst_slack min -to $data]
    puts $rows [list write $level $corner $block wr$lane [llength $data] $low $high \
      $skew [judge "$block wr$lane skew" [verdict $skew $skew_limit]] \
      $setup [judge "$block wr$lane setup" [verdict $setup 0 min]] \
      $hold [judge "$block wr$lane hold" [verdict $hold 0 min]]]
  }
}
puts $rows [list inputs $level func $corner [file tail [setting STA_NETLIST]] [file tail $spef] \
  [expr {$block_netlist ne "" ? $block_spef : $block_view}] $run]
close $rows

puts [format "%s: %s, %s %s: %d lanes%s" $check_name [expr {[llength $failures] ? "FAIL" : "PASS"}] $level $corner \
  [expr {4 * [llength $placements]}] [expr {[llength $failures] ? ", missed: [join [lrange $failures 0 5] {, }][expr {[llength $failures] > 6 ? " and [expr {[llength $failures] - 6}] more" : ""}]" : ""}]]
exit [expr {[llength $failures] > 0}]
