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

# a pin's arrival midway between its early and late reading, so that the
# derates, which are margins of the checks, stay out of the figures
proc arrival {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    give_up "no arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2.0}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

proc verdict {value limit {side max}} {
  if {$side eq "max"} {
    expr {$value <= $limit ? "pass" : "fail"}
  } else {
    expr {$value >= $limit ? "pass" : "fail"}
  }
}

set corner [setting STA_CORNER]
set top [setting STA_TOP]
set run [setting STA_RUN]
set rows_file [setting STA_ROWS]
file mkdir [file dirname $rows_file]
set rows [open $rows_file w]

source [file join [file dirname [info script]] sta_libraries.tcl]

# netlists: the partition by its own netlist (flat) or by its timing view
set block_name [setting STA_BLOCK channel]
set block_view [expr {[info exists ::env(STA_BLOCK_LIB)] ? $::env(STA_BLOCK_LIB) : ""}]
set block_netlist [expr {[info exists ::env(STA_BLOCK_NETLIST)] ? $::env(STA_BLOCK_NETLIST) : ""}]
if {$block_view ne ""} {
  read_liberty [need_file $block_view]
}
read_verilog [need_file [setting STA_NETLIST]]
if {$block_netlist ne ""} {
  read_verilog [need_file $block_netlist]
}
link_design $top

set blocks [expr {$top eq $block_name ? {} : [get_cells -quiet -filter "ref_name == $block_name" *]}]
set block_names [lsort -dictionary [lmap block $blocks {get_full_name $block}]]
foreach block $block_names {
  if {$block_netlist ne "" && ![llength [get_cells -quiet $block/*]]} {
    give_up "$block has no cells: its netlist was not linked"
  }
}
if {$top ne $block_name && ![llength $blocks]} {
  give_up "$top holds no instance of $block_name"
}

# every cell that is not a tap, filler or decap needs its timing model
set masters {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  dict incr masters [get_property $cell ref_name]
}
foreach master [dict keys $masters] {
  if {![string match TAPCELL* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]
      && ![llength [get_lib_cells -quiet */$master]]} {
    give_up "$master has no timing model"
  }
}

# parasitics: the top's own, then the partition's under each instance
set spef [need_file [setting STA_SPEF]]
read_spef $spef
if {$block_netlist ne ""} {
  set block_spef [need_file [setting STA_BLOCK_SPEF]]
  foreach block $block_names {
    read_spef -path $block $block_spef
  }
}

# constraints of the mode, with the port budgets counted from the mean
# arrival of the built tree; the port check sets clock_tree_built to 0 so
# that the budgets count from the clock edge instead
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
read_sdc [need_file [setting STA_SDC]]
if {$block_netlist ne ""} {
  read_sdc [need_file [setting STA_BLOCK_SDC]]
}
set_propagated_clock [all_clocks]

# every net with loads must have parasitics, output ports counting as
# loads; tie cells' nets are constant
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  give_up "[llength $bare] driven nets have no parasitics, first [lindex $bare 0]"
}

set level [expr {$top eq $block_name ? "$block_name alone" : ($block_netlist ne "" ? "$top flat" : "$top with $block_name views")}]
puts "$::check_name: $level, $corner corner, [llength [dict keys $masters]] cell types, parasitics [file tail $spef][expr {$block_netlist ne "" ? " and $block_spef" : ""}]"
