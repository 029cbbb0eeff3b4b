# budgets fixed to the registers that the routed layout gives them, so that
# the constraints need no sign-off helper
set project $::env(PROJECT_DIR)
set sdc_file $::env(HANDOFF_SDC)
set output_file $::env(HANDOFF_OUT)
set outside_clock [expr {[info exists ::env(HANDOFF_OUTSIDE_CLOCK)] ? $::env(HANDOFF_OUTSIDE_CLOCK) : ""}]
file delete $output_file

proc project_path {path} {
  if {[string first $::project/ $path] == 0} {
    return [string range $path [string length $::project/] end]
  }
  return $path
}

# the lines that take a budget's clock from the helper
set sdc_channel [open $sdc_file]
set lines [split [read $sdc_channel] \n]
close $sdc_channel
set helper {^\s*source\s+/opt/signoff/sdc\.tcl\s*$}
set arrival {^(\s*)set\s+([A-Za-z_][A-Za-z0-9_]*)\s+\[at_mean_arrival\s+([A-Za-z_][A-Za-z0-9_]*)\]\s*$}
set uses {}
foreach line $lines {
  if {[regexp $helper $line] || [regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp $arrival $line -> indent variable clock]} {
    if {[dict exists $uses $variable]} {
      error "handoff sdc: $variable takes at_mean_arrival twice in [project_path $sdc_file]"
    }
    dict set uses $variable $clock
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    error "handoff sdc: no replacement for '[string trim $line]' in [project_path $sdc_file]"
  }
}
dict for {variable clock} $uses {
  foreach line $lines {
    if {[regexp "^\\s*(set|lappend|append|unset)\\s+${variable}(\\s|\$)" $line] && ![regexp $arrival $line]} {
      error "handoff sdc: $variable is set again in [project_path $sdc_file]: '[string trim $line]'"
    }
  }
}

# slow corner, routed layout
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set database $::env(RESULTS_DIR)/6_final.odb
read_db $database
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# each budget clock as the session saw it
set replacements {}
dict for {variable clock} $uses {
  set value [set ::$variable]
  if {[llength $value] == 2 && [lindex $value 0] eq "-clock"} {
    error "handoff sdc: at_mean_arrival $clock gave no reference pin, so $clock has no tree in [project_path $database]"
  }
  if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 1] ne $clock
      || [lindex $value 2] ne "-reference_pin"} {
    error "handoff sdc: at_mean_arrival $clock gave '$value'"
  }
  set pin [lindex $value 3]
  set name [get_full_name $pin]
  set found [get_pins -quiet $name]
  if {[regexp {[{}\\]} $name] || [llength $found] != 1 || [get_full_name $found] ne $name} {
    error "handoff sdc: reference pin '$name' of $clock does not resolve to one pin"
  }
  puts "handoff sdc: $variable = -clock $clock -reference_pin $name"
  if {$clock eq $outside_clock} {
    dict set replacements $variable "\[list -clock ${clock}_outside\]"
  } else {
    dict set replacements $variable "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
  }
}

# the outside clock beside the real one
set outside_lines {}
if {$outside_clock ne "" && $outside_clock in [dict values $uses]} {
  set period [format %g [get_property [get_clocks $outside_clock] period]]
  set latency ${outside_clock}_outside_latency
  lappend outside_lines "" \
    "# $outside_clock at the PHY and traffic manager flops" \
    "# their trees balance $outside_clock to this insertion at SS, and it may be set before this file is read" \
    "# at FF the clock report's port check scales it by this tree's mean insertion, fast over slow" \
    "if {!\[info exists $latency\]} {" \
    "  set $latency 595" \
    "}" \
    "create_clock -name ${outside_clock}_outside -period $period" \
    "# as source latency, so that propagating every clock cannot drop it" \
    "set_clock_latency -source \$$latency \[get_clocks ${outside_clock}_outside\]"
}

# the copy, line by line
set copy [list "# written by flow/common/write_handoff_sdc.tcl from [project_path $sdc_file]" \
  "# and the routed layout [project_path $database] with its SPEF at the slow corner" ""]
set placed 0
foreach line $lines {
  if {[regexp $helper $line]} {
    continue
  }
  if {[regexp $arrival $line -> indent variable clock]} {
    lappend copy "${indent}set $variable [dict get $replacements $variable]"
    continue
  }
  lappend copy $line
  if {[llength $outside_lines] && [regexp "^\\s*create_clock\\s.*-name\\s+${outside_clock}(\\s|\$)" $line]} {
    lappend copy {*}$outside_lines
    incr placed
  }
}
if {[llength $outside_lines] && $placed != 1} {
  error "handoff sdc: $placed create_clock lines for $outside_clock in [project_path $sdc_file], where the outside clock goes"
}

set output_channel [open $output_file.tmp w]
puts -nonewline $output_channel [join $copy \n]
close $output_channel
file rename -force $output_file.tmp $output_file
puts "handoff sdc: wrote [project_path $output_file]"
