read_db $env(CROSSINGS_DB)
set block [ord::get_db_block]
set step [expr {[info exists env(CROSSINGS_STEP)] ? $env(CROSSINGS_STEP) : 10.0}]

# nets longer than this are set against the M4 and M6 tracks, because the
# short nets of placed logic stay mostly on M2 and M3
set long [expr {[info exists env(CROSSINGS_LONG)] ? $env(CROSSINGS_LONG) : 20.0}]

# x span of every signal net over its placed pins and ports
set spans {}
set skipped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      incr skipped
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] > 1} {
    lappend spans [list [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]]]
  }
}

# middle strip between the south and north rows of partitions, and the
# macros in it
set north {}
set south {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "channel"} {
    if {[$inst getOrient] eq "MX"} {
      lappend north [ord::dbu_to_microns [$box yMin]]
    } else {
      lappend south [ord::dbu_to_microns [$box yMax]]
    }
  } elseif {[string match fakeregfile_* $master]} {
    lappend srams [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
if {![llength $north] || ![llength $south]} {
  puts "net crossings: FAIL, no strip: [llength $north] mirrored and [llength $south] upright channel instances in [file tail $env(CROSSINGS_DB)]"
  exit 1
}
set strip_low [tcl::mathfunc::max {*}$south]
set strip_high [tcl::mathfunc::min {*}$north]
set strip [expr {$strip_high - $strip_low}]
if {$strip <= 0} {
  puts [format "net crossings: FAIL, no strip: the north row starts at %.2f um, below the south row's top at %.2f um" $strip_high $strip_low]
  exit 1
}

# tracks: M4 at 48 nm and M6 at 64 nm, three quarters of them usable, and
# no M4 over an SRAM
puts [format "net crossings in the middle strip (%.2f um high), %d nets, %d pins of unplaced instances left out" $strip [llength $spans] $skipped]
puts [format "%8s %8s %8s %8s %8s %8s" "x um" nets long "M4" "M6" "share"]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set worst 0.0
for {set x 0.0} {$x <= $die_width} {set x [expr {$x + $step}]} {
  set count 0
  set long_count 0
  foreach span $spans {
    lassign $span west east
    if {$west < $x && $east > $x} {
      incr count
      if {$east - $west > $long} {
        incr long_count
      }
    }
  }
  set blocked 0.0
  foreach sram $srams {
    lassign $sram left right low high
    if {$left <= $x && $right >= $x} {
      set blocked [expr {max($blocked, $high - $low)}]
    }
  }
  set m4 [expr {int(($strip - $blocked) / 0.048 * 0.75)}]
  set m6 [expr {int($strip / 0.064 * 0.75)}]
  set share [expr {double($long_count) / ($m4 + $m6)}]
  set worst [expr {max($worst, $share)}]
  puts [format "%8.1f %8d %8d %8d %8d %8.2f" $x $count $long_count $m4 $m6 $share]
}
puts [format "largest share of the M4 and M6 tracks taken by long nets: %.2f" $worst]
