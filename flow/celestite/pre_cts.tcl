set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# clock wires route on M5 and up, which have about a third of the
# resistance that the platform gives clock wires
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

source $::env(FLOW_DIR)/celestite/clock_root.tcl

# columns and the middle strip, from the partitions
set strip_low 0
set strip_high 1e9
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "channel"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_high [expr {min($strip_high, [microns [$box yMin]])}]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
  } else {
    set strip_low [expr {max($strip_low, [microns [$box yMax]])}]
  }
}
set columns [lsort -real -index 0 $columns]

# the trunk runs just north of the SRAM row, whose macros block the rows
set trunk_y [expr {($strip_low + $strip_high) / 2.0}]
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    set trunk_y [expr {max($trunk_y, [microns [[$inst getBBox] yMax]] + 2.0)}]
  }
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# clk_core trunk
# the mux output feeds a padding chain, the root buffer and two repeaters to
# the middle of the die, where the trunk splits into a west and an east
# branch, and each branch into the taps of its two columns. Every tap is
# the same length of wire and the same number of buffers from the root. The
# tree builder then grows a local tree below each tap, in which the
# partitions' clock pins take their internal insertion into account.
set root_net [[[$block findInst u_ch0] findITerm clk_core] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

set core_x [microns [[$block getCoreArea] xMin]]
set centre [expr {([lindex $columns 0 0] + [lindex $columns 3 1]) / 2.0}]
set west [expr {([lindex $columns 0 0] + [lindex $columns 1 1]) / 2.0}]
set east [expr {([lindex $columns 2 0] + [lindex $columns 3 1]) / 2.0}]
set trunk BUFx12f_ASAP7_75t_L

# padding at the root raises the insertion of every sink alike, toward the
# mean that the specification sets
set net $root_net
for {set stage 0} {$stage < $::env(CLOCK_ROOT_PADDING)} {incr stage} {
  set net [add_buffer clk_pad$stage $::env(CLOCK_PADDING_CELL) [expr {$core_x + 1.0 + 2.0 * $stage}] $trunk_y $net]
}
set net [add_buffer clk_trunk_root $trunk [expr {$core_x + 3.0 + 2.0 * $::env(CLOCK_ROOT_PADDING)}] $trunk_y $net]
set step [expr {($centre - $core_x) / 3.0}]
set net [add_buffer clk_trunk_repeat0 $trunk [expr {$core_x + $step}] $trunk_y $net]
set net [add_buffer clk_trunk_repeat1 $trunk [expr {$core_x + 2 * $step}] $trunk_y $net]
set centre_net [add_buffer clk_trunk_centre $trunk $centre $trunk_y $net]
set west_net [add_buffer clk_trunk_west $trunk $west $trunk_y $centre_net]
set east_net [add_buffer clk_trunk_east $trunk $east $trunk_y $centre_net]
set taps {}
foreach column {0 1 2 3} {
  lassign [lindex $columns $column] low high
  set branch [expr {$column < 2 ? $west_net : $east_net}]
  lappend taps [add_buffer clk_tap$column $trunk [expr {($low + $high) / 2.0}] $trunk_y $branch]
}

# tester clock to the pclk mux
# in shift the APB registers take scan_clk through the pclk mux at the east
# edge, so scan_clk follows the trunk there through the same cells. Extra
# padding stands for the core's local trees below the taps, which are deeper
# than the APB tree behind the mux.
set mux_input ""
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  if {[$iterm getInst] ne $::clock_mux_clk_core} {
    lappend mux_input $iterm
  }
}
foreach iterm $mux_input {
  $iterm disconnect
}
set net [[$block findBTerm scan_clk] getNet]
for {set stage 0} {$stage < $::env(CLOCK_ROOT_PADDING) + $::env(CLOCK_TEST_PADDING)} {incr stage} {
  set net [add_buffer clk_test_pad$stage $::env(CLOCK_PADDING_CELL) [expr {$core_x + 1.0 + 2.0 * $stage}] [expr {$trunk_y + 1.0}] $net]
}
set stages [list clk_test_root [expr {$core_x + 3.0 + 2.0 * $::env(CLOCK_ROOT_PADDING)}] \
  clk_test_repeat0 [expr {$core_x + $step}] clk_test_repeat1 [expr {$core_x + 2 * $step}] clk_test_centre $centre \
  clk_test_east $east clk_test_tap [expr {([lindex $columns 3 0] + [lindex $columns 3 1]) / 2.0}]]
foreach {name x} $stages {
  set net [add_buffer $name $trunk $x [expr {$trunk_y + 1.0}] $net]
}
foreach iterm $mux_input {
  $iterm connect $net
}

# each sink to the tap of its column, split at the middles of the gaps
set bounds [list -1e9]
foreach column {0 1 2} {
  lappend bounds [expr {([lindex $columns $column 1] + [lindex $columns [expr {$column + 1}] 0]) / 2.0}]
}
lappend bounds 1e9
set counts {0 0 0 0}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "channel"} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  for {set column 0} {$column < 3} {incr column} {
    if {$x < [lindex $bounds [expr {$column + 1}]]} {
      break
    }
  }
  $iterm connect [lindex $taps $column]
  lset counts $column [expr {[lindex $counts $column] + 1}]
}

# the tree builder keeps cells and nets that are not to be touched, and
# builds below them
set trunk_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(pad|trunk_|test_)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_dont_touch [get_cells clk_tap*]
foreach name [lrange $trunk_nets 1 end] {
  set_dont_touch [get_nets $name]
}
puts [format "clock trunk: %d padding cells, centre at %.1f, branches at %.1f and %.1f, y %.1f um; sinks of the taps %s" \
  $::env(CLOCK_ROOT_PADDING) $centre $west $east $trunk_y $counts]

detailed_placement

# input port buffers
# repair after the tree folded the buffer of a traffic manager input into the
# logic behind it and left the port driving that logic, so the buffers that
# the data inputs drive are kept from here on
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
}
puts "input port buffers kept: $kept"
