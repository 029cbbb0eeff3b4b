set check_name flat_timing
source [file join [file dirname [info script]] sta_design.tcl]
set mode [setting STA_MODE]

# whole design
set setup_slack [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_slack $setup_tns $hold_slack $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    give_up "no constrained path in $mode mode"
  }
}
puts $rows [list inputs $level $mode $corner [file tail [setting STA_NETLIST]] [file tail $spef] \
  [expr {$block_netlist ne "" ? $block_spef : $block_view}] $run]
puts $rows [list summary $level $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns]

# paths across each partition boundary, or through the ports of a partition
# timed alone
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

if {[llength $block_names]} {
  set boundaries [lmap block $block_names {list $block [list -through [get_pins $block/*]]}]
} else {
  set boundaries [list [list "$top inputs" [list -from [all_inputs -no_clocks]]] [list "$top outputs" [list -to [all_outputs]]]]
}
foreach boundary $boundaries {
  lassign $boundary name selection
  foreach side {max min} {
    set path [worst_path $side {*}$selection]
    if {![llength $path]} {
      give_up "no $side path crosses $name"
    }
    puts $rows [list crossing $level $mode $corner $name $side {*}$path]
    lappend crossing_slacks($side) [lindex $path 0]
  }
}

# valid must not depend on ready at the traffic manager's cell output
set handshake_paths {}
if {$top ne $block_name} {
  set ready_port [get_ports -quiet tm_cell_ready]
  set valid_port [get_ports -quiet tm_cell_valid]
  if {![llength $ready_port] || ![llength $valid_port]} {
    give_up "no port tm_cell_ready or tm_cell_valid"
  }
  set handshake_paths [find_timing_paths -from $ready_port -to $valid_port -unconstrained -path_delay max \
    -group_path_count 1]
  puts $rows [list handshake $level $mode $corner tm_cell_ready tm_cell_valid [llength $handshake_paths]]
}

# full reports of the worst paths, beside the rows
set report_file [file rootname $rows_file].txt
set report [open $report_file w]
puts $report "$level, $mode mode, $corner corner, run $run"
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file

set failures {}
if {[llength $handshake_paths]} {
  lappend failures "tm_cell_valid depends on tm_cell_ready"
}
foreach {name slack} [list setup $setup_slack hold $hold_slack] {
  if {$slack < 0} {
    lappend failures "negative $name slack"
  }
}
close $rows
puts [format "%s: %s, %s %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), boundary setup %.1f hold %.1f%s" \
  $check_name [expr {[llength $failures] ? "FAIL" : "PASS"}] $level $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns \
  [tcl::mathfunc::min {*}$crossing_slacks(max)] [tcl::mathfunc::min {*}$crossing_slacks(min)] \
  [expr {[llength $failures] ? ", missed: [join $failures {, }]" : ""}]]
exit [expr {[llength $failures] > 0}]
