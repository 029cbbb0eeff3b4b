set check_name views_test

# the budgets are set from the clock edge at the port and moved by the
# outside tree's latency below, the same in every session
set ::clock_tree_built 0
set wrapper [expr {[info exists ::env(STA_WRAPPER)] ? $::env(STA_WRAPPER) : ""}]

if {$wrapper eq ""} {

  # the routed top flat, as in the other timing checks, or with the
  # layout's own parasitics, which the flow's reports and repairs read
  set layout_parasitics [expr {[info exists ::env(STA_VIEWS_TOP_SPEF)] && $::env(STA_VIEWS_TOP_SPEF) ne ""}]
  if {$layout_parasitics} {
    set ::env(STA_SPEF) $::env(STA_VIEWS_TOP_SPEF)
    set ::env(STA_BLOCK_SPEF) [expr {[info exists ::env(STA_VIEWS_BLOCK_SPEF)] ? $::env(STA_VIEWS_BLOCK_SPEF) : ""}]
  }
  source [file join [file dirname [info script]] sta_design.tcl]
  if {$layout_parasitics} {
    set level "$level, layout parasitics"
  }

} else {

  proc give_up {message} {
    puts "$::check_name: FAIL, $message"
    exit 1
  }

  proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
      give_up "missing file '$path'"
    }
    return $path
  }

  proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    if {$default eq ""} {
      give_up "$name is not set"
    }
    return $default
  }

  set corner [setting STA_CORNER]
  set top celestite
  set run [setting STA_RUN]
  set rows_file [setting STA_ROWS]
  file mkdir [file dirname $rows_file]
  set rows [open $rows_file w]
  set level "$top views"

  # cell libraries of the corner, then the abstract and timing view of the top
  source [file join [file dirname [info script]] sta_libraries.tcl]
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  set view_lef [need_file [setting STA_VIEW_LEF]]
  set view_lib [need_file [setting STA_VIEW_LIB]]
  read_lef $view_lef
  read_liberty $view_lib
  read_verilog [need_file $wrapper]
  link_design ${top}_wrapper

  # the ports of the wrapper, the pins of the LEF and the pins of the
  # Liberty cell must be the same names
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || $master eq ""} {
    give_up "no LEF macro $top in [file tail $view_lef]"
  }
  set lef_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$term getName]
      dict set lef_directions [$term getName] [string tolower [$term getIoType]]
    }
  }
  set lef_pins [lsort $lef_pins]
  set lib_cell [get_lib_cells -quiet */$top]
  if {[llength $lib_cell] != 1} {
    give_up "no single Liberty cell $top in [file tail $view_lib]"
  }
  set lib_pins [lsort [lmap pin [get_lib_pins -quiet [get_full_name $lib_cell]/*] {get_name $pin}]]
  set netlist_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  foreach {name names} [list LEF $lef_pins Liberty $lib_pins] {
    set missing {}
    foreach port $netlist_ports {
      if {[lsearch -exact -sorted $names $port] < 0} {
        lappend missing $port
      }
    }
    set extra {}
    foreach pin $names {
      if {[lsearch -exact -sorted $netlist_ports $pin] < 0} {
        lappend extra $pin
      }
    }
    if {[llength $missing]} {
      give_up "[llength $missing] ports of the netlist are not found in the $name view, first [lindex $missing 0]"
    }
    if {[llength $extra]} {
      give_up "[llength $extra] pins of the $name view are no port of the netlist, first [lindex $extra 0]"
    }
  }
  set instance [get_cells -quiet u_$top]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne $top} {
    give_up "the wrapper holds no instance u_$top of $top"
  }
  foreach port $netlist_ports {
    set pin [get_pins -quiet u_$top/$port]
    if {![llength $pin]} {
      give_up "u_$top/$port is not linked"
    }
    set direction [get_property [get_ports $port] direction]
    set lib_direction [get_property [get_lib_pins [get_full_name $lib_cell]/$port] direction]
    if {$lib_direction ne $direction || [dict get $lef_directions $port] ne $direction} {
      give_up "$port is $direction in the netlist, $lib_direction in the Liberty view and [dict get $lef_directions $port] in the LEF view"
    }
  }

  # the model's arcs carry no derate, so the constraints' derates apply to
  # them as to any cell
  read_sdc [need_file [setting STA_SDC]]
  set_propagated_clock [all_clocks]

  puts "$check_name: $level, $corner corner, [llength $netlist_ports] ports in netlist, LEF and Liberty"
}
set mode [setting STA_MODE func]
if {$mode ni {func shift}} {
  give_up "no mode $mode"
}

# outside clock trees balanced to this build's mean insertion at the
# corner, which the first flat session measures and the others read; each
# is named by the variable that the constraints give its edge at the port
set references [dict get {func {clk_core core_clock pclk apb_clock} shift {scan_clk tester_clock}} $mode]
set latency_clocks [dict keys $references]
if {![info exists ::env(STA_VIEWS_LATENCY)] || $::env(STA_VIEWS_LATENCY) eq ""} {
  if {$wrapper ne ""} {
    give_up "STA_VIEWS_LATENCY is not set"
  }
  foreach clock $latency_clocks {
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
      }
    }
    foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile_*" *] {
      foreach pin [get_pins -of_objects $sram -filter "name == rclk || name == wclk"] {
        if {$clock in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
          lappend sinks $pin
        }
      }
    }
    if {![llength $sinks]} {
      give_up "$clock reaches no register"
    }
    set times [lmap pin $sinks {arrival $pin rise}]
    dict set outside_latency $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
} else {
  set source_rows [need_file [setting STA_VIEWS_LATENCY]]
  set channel [open $source_rows]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "latency" && [lindex $line 2] eq $mode && [lindex $line 3] eq $corner} {
      dict set outside_latency [lindex $line 4] [lindex $line 5]
    }
  }
  close $channel
  foreach clock $latency_clocks {
    if {![dict exists $outside_latency $clock]} {
      give_up "no $corner latency of $clock in [file tail $source_rows]"
    }
  }
}
dict for {clock value} $outside_latency {
  puts $rows [list latency $level $mode $corner $clock $value]
}

# port budgets of the constraints against the outside trees
set sdc_file [setting STA_SDC]
set channel [open $sdc_file]
set sdc_lines [split [read $channel] \n]
close $channel

# a budget or port list may be a variable set on a line of its own
set sdc_values {}
foreach line $sdc_lines {
  if {[regexp {^set\s+(\w+)\s+(.+?)\s*$} $line -> name value]} {
    dict set sdc_values $name $value
  }
}
proc sdc_value {text} {
  if {[regexp {^\$(\w+)$} $text -> name]} {
    if {![dict exists $::sdc_values $name]} {
      give_up "no line that sets $name in [file tail $::sdc_file]"
    }
    set text [dict get $::sdc_values $name]
  }
  return $text
}

set clock_of_reference [dict create {*}[concat {*}[lmap {clock reference} $references {list $reference $clock}]]]
set budgets 0
foreach line $sdc_lines {
  if {![regexp {^\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+?)\s*$} \
      $line -> direction reference side budget objects]} {
    continue
  }
  if {![dict exists $clock_of_reference $reference]} {
    give_up "budget on \$$reference, which names no clock of the $mode mode, in [file tail $sdc_file]"
  }
  set clock [dict get $clock_of_reference $reference]
  set budget [sdc_value $budget]
  if {![string is double -strict $budget]} {
    give_up "budget '$budget' is no number in [file tail $sdc_file]"
  }
  set shift [dict get $outside_latency $clock]
  set ports [subst [sdc_value $objects]]
  if {![llength $ports]} {
    give_up "budget line matches no port: $line"
  }
  if {$direction eq "input"} {
    set_input_delay -clock $clock -$side [expr {$budget + $shift}] $ports
  } else {
    set_output_delay -clock $clock -$side [expr {$budget - $shift}] $ports
  }
  incr budgets
}
if {!$budgets} {
  give_up "no port budget on [join $latency_clocks { or }] in [file tail $sdc_file]"
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.2f $value
}

# worst setup and hold slack of every port, with the endpoint of the
# worst path
set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set endpoints {}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side [expr {$direction eq "input" ? "-from" : "-to"}] $port \
      -group_path_count 1 -sort_by_slack]
    lappend endpoints [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] endpoint]] : "none"}]
  }
  puts $rows [list port $level $mode $corner $name $direction \
    [ps [get_property $port slack_max]] [ps [get_property $port slack_min]] {*}$endpoints]
}

# arcs of a few ports from the clock edge at the source, as the setup or
# hold time that an input sees or the delay to an output, and in the views
# session the model's own arc beside them
set samples [setting STA_VIEWS_SAMPLES {tm_enq_valid tm_enq_data[145] tm_cell_data[220] tm_cell_valid ch0_ca_addr[7] \
  ch3_rd0_data[0] ch3_wr0_data[0] apb_wdata[0] apb_rdata[0] scan_in[20] scan_out[32] rst_n}]
proc picoseconds {value} {
  expr {$value * 1e12}
}
set arcs 0
foreach name $samples {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    give_up "no port $name"
  }
  set input [expr {[get_property $port direction] eq "input"}]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side [expr {$input ? "-from" : "-to"}] $port -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $rows [list arc $level $mode $corner $name [dict get {max setup min hold} $side] none none none none none]
      continue
    }
    set end [lindex $ends 0]
    set slack [picoseconds [$end slack]]
    set points [get_property $end points]
    set edge [picoseconds [$end target_clk_time]]
    set library none
    set clock_delay none
    if {$input} {
      set arrival [get_property [lindex $points 0] arrival]
      set margin [picoseconds [$end margin]]
      set uncertainty [expr {$side eq "max" ? [picoseconds [$end target_clk_arrival]] - $margin - [picoseconds [$end data_required_time]] \
        : [picoseconds [$end data_required_time]] - [picoseconds [$end target_clk_arrival]] - $margin}]
      set value [expr {$side eq "max" ? $edge - $uncertainty - $arrival - $slack : $arrival - $slack - $edge - $uncertainty}]
      if {$wrapper ne ""} {
        set library $margin
      }
    } else {
      set last [lindex $points end]
      set value [get_property $last arrival]
      if {[get_property [get_property $end endpoint_clock] is_generated]} {
        set clock_delay [expr {[picoseconds [$end target_clk_arrival]] - $edge}]
      }
      if {$wrapper ne ""} {
        # in shift one clock enters at many ports, so its own port is taken
        set launch [get_property $end startpoint_clock]
        set sources [lmap pin [get_property $launch sources] {get_full_name $pin}]
        set source [expr {[get_name $launch] in $sources ? [get_name $launch] : [lindex $sources 0]}]
        set clock_pin [get_pins -quiet u_$top/$source]
        if {![llength $clock_pin]} {
          give_up "no clock pin u_$top/$source for $name"
        }
        set library [expr {[get_property [lindex $points 0] arrival] - [get_property $clock_pin arrival_${side}_rise]}]
      }
    }
    puts $rows [list arc $level $mode $corner $name [dict get {max setup min hold} $side] [ps $slack] [ps $library] \
      [ps $value] [ps $clock_delay] [ps [picoseconds [$end check_crpr]]]]
    incr arcs
  }
}
if {!$arcs} {
  give_up "no timed path at any sample port"
}

set report_file [file rootname $rows_file].txt
set report [open $report_file w]
puts $report "$level, $mode mode, $corner corner, run $run"
close $report
foreach name $samples {
  set port [get_ports $name]
  set selection [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  report_checks -path_delay min_max $selection $port -format full_clock_expanded -digits 2 >> $report_file
}

puts $rows [list inputs $level $mode $corner [file tail [expr {$wrapper ne "" ? $wrapper : [setting STA_NETLIST]}]] \
  [expr {$wrapper ne "" ? [file tail $view_lef] : [file tail $spef]}] [expr {$wrapper ne "" ? $view_lib : $block_spef}] $run]
close $rows

set clock_ports [concat {*}[lmap clock [all_clocks] {lmap pin [get_property $clock sources] {get_full_name $pin}}]]
set data_ports [lmap name $ports {expr {$name in $clock_ports ? [continue] : $name}}]
set setup_values [lsearch -all -inline -not -exact [lmap name $data_ports {ps [get_property [get_ports $name] slack_max]}] none]
set hold_values [lsearch -all -inline -not -exact [lmap name $data_ports {ps [get_property [get_ports $name] slack_min]}] none]
puts [format "%s: PASS, %s %s %s: %d ports, worst data port setup %s ps, hold %s ps, %s outside latency %.1f ps (slacks recorded, not judged)" \
  $check_name $level $mode $corner [llength $ports] \
  [expr {[llength $setup_values] ? [tcl::mathfunc::min {*}$setup_values] : "none"}] \
  [expr {[llength $hold_values] ? [tcl::mathfunc::min {*}$hold_values] : "none"}] [lindex $latency_clocks 0] \
  [dict get $outside_latency [lindex $latency_clocks 0]]]
exit 0
