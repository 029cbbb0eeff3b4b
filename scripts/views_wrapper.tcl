# a chip-level wrapper around the top's timing view, which passes every port
# of the routed netlist straight to a wrapper port of the same name
# tclsh views_wrapper.tcl NETLIST.v WRAPPER.v
lassign $argv netlist wrapper
if {[llength $argv] != 2 || ![file readable $netlist]} {
  puts "views_wrapper: FAIL, no netlist '$netlist'"
  exit 1
}

# declarations of the top module, which end at its first instance or wire
set channel [open $netlist]
set inside 0
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+celestite\s*\(} $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_][A-Za-z0-9_$]*\s+[\\A-Za-z_])} $line] && [llength $declarations]} {
    break
  }
}
close $channel
if {![llength $declarations]} {
  puts "views_wrapper: FAIL, no port of module celestite in $netlist"
  exit 1
}

set names [lmap declaration $declarations {lindex $declaration 2}]
set text "module celestite_wrapper (\n  [join $names ",\n  "]);\n\n"
foreach declaration $declarations {
  lassign $declaration direction range name
  append text "  $direction [expr {$range eq "" ? "" : "$range "}]$name;\n"
}
append text "\n  celestite u_celestite (\n"
append text "    [join [lmap name $names {string cat ".$name" "($name)"}] ",\n    "]);\n\nendmodule\n"

file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
puts -nonewline $channel $text
close $channel
puts "views_wrapper: PASS, $wrapper with [llength $names] ports"
