# the table of runs/ that sets the top's hand-off views against the flat
# top, from the rows of scripts/views_test.tcl
# tclsh views_table.tcl TABLE.rst ROWS...
set table [lindex $argv 0]
set row_files [lsort [lrange $argv 1 end]]
set cases {{func slow} {func fast} {shift slow} {shift fast}}
set levels {"celestite views" "celestite flat" "celestite flat, layout parasitics"}
set optimism_limit 10.0
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# rows and summary line of every session
set rows {}
set sessions {}
if {$table eq "" || ![llength $row_files]} {
  puts "views_table: FAIL, no table or no rows"
  exit 1
}
foreach file $row_files {
  if {![file readable $file]} {
    fail "no rows file $file"
    continue
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend rows $line
    }
  }
  close $channel
  set log [file rootname $file].log
  set summary "[file tail $file]: FAIL, no log"
  if {[file readable $log]} {
    set channel [open $log]
    set summary [lindex [split [string trimright [read $channel]] \n] end]
    close $channel
  }
  if {![regexp {^views_test: PASS, } $summary]} {
    fail "session [file tail $file]: $summary"
  }
  lappend sessions $summary
}

proc rows_of {kind level case} {
  lassign $case mode corner
  lmap row $::rows {
    if {[lindex $row 0] ne $kind || [lindex $row 1] ne $level || [lindex $row 2] ne $mode || [lindex $row 3] ne $corner} continue
    lrange $row 4 end
  }
}

# every section of every session, and the same ports and samples in each
foreach case $cases {
  lassign $case mode corner
  foreach level $levels {
    foreach kind {inputs latency port arc} {
      if {![llength [rows_of $kind $level $case]]} {
        fail "no $kind rows of $level in $mode at the $corner corner"
      }
    }
  }
  foreach kind {port arc} {
    set names {}
    foreach level $levels {
      lappend names [lsort [lmap row [rows_of $kind $level $case] {lrange $row 0 [expr {$kind eq "arc" ? 1 : 0}]}]]
    }
    if {[llength [lsort -unique $names]] != 1} {
      fail "the $kind rows of the sessions differ in $mode at the $corner corner"
    }
  }
}

proc number {value} {
  string is double -strict $value
}

proc ps {value} {
  expr {[number $value] ? [format %.1f $value] : "none"}
}

proc difference {views flat} {
  expr {[number $views] && [number $flat] ? [format %.1f [expr {$views - $flat}]] : "none"}
}

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values none]
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}
}

proc group_of {name direction} {
  switch -regexp -- $name {
    {^tm_} {return "tm ${direction}s"}
    {^ch[0-9]+_ca_} {return "ca outputs"}
    {^ch[0-9]+_rd[0-9]_} {return "read lane inputs"}
    {^ch[0-9]+_wr[0-9]_} {return "write lane outputs"}
    {^apb_} {return "APB ${direction}s"}
    {^scan_in\[} {return "scan inputs"}
    {^scan_out\[} {return "scan outputs"}
    {^(rst_n|presetn)$} {return "reset inputs"}
    default {return "clocks and test controls"}
  }
}

# the slack of a clock port is that of every path its clock launches
# inside the flat top, which the model hides, and the test controls are
# held constant, so these ports are listed but not compared
set group_order {"tm inputs" "tm outputs" "ca outputs" "read lane inputs" "write lane outputs" "APB inputs" "APB outputs"
  "scan inputs" "scan outputs" "reset inputs"}
set uncompared "clocks and test controls"

# ports of every level side by side: {mode corner name} -> direction, and
# {setup hold setup-endpoint hold-endpoint} of each level
set ports {}
set members {}
set uncompared_ports {}
foreach case $cases {
  foreach level $levels {
    foreach row [rows_of port $level $case] {
      lassign $row name direction
      dict set ports [list {*}$case $name] direction $direction
      dict set ports [list {*}$case $name] $level [lrange $row 2 end]
    }
  }
}
foreach key [dict keys $ports] {
  lassign $key mode corner name
  set group [group_of $name [dict get $ports $key direction]]
  if {$group eq $uncompared} {
    dict lappend uncompared_ports [list $mode $corner] $name
  } else {
    dict lappend members [list $mode $corner $group] $name
  }
}

# group rows of the views against one flat level, with the ports more
# optimistic than the limit and those timed at one level only
proc compare {reference} {
  set group_rows {}
  set optimistic {}
  set one_sided {}
  foreach case $::cases {
    lassign $case mode corner
    foreach group $::group_order {
      if {![dict exists $::members [list $mode $corner $group]]} continue
      set names [lsort -dictionary [dict get $::members [list $mode $corner $group]]]
      set row [list $group $mode $corner [llength $names]]
      foreach index {0 1} check {setup hold} {
        set views_values {}
        set flat_values {}
        set gaps {}
        foreach name $names {
          set port [dict get $::ports [list $mode $corner $name]]
          if {![dict exists $port "celestite views"] || ![dict exists $port $reference]} continue
          set views [lindex [dict get $port "celestite views"] $index]
          set flat [lindex [dict get $port $reference] $index]
          lappend views_values $views
          lappend flat_values $flat
          set gap [difference $views $flat]
          if {$gap ne "none"} {
            lappend gaps $gap
            if {$gap > $::optimism_limit} {
              lappend optimistic [list $name $mode $corner $check [ps $views] [ps $flat] $gap \
                [lindex [dict get $port $reference] [expr {$index + 2}]]]
            }
          } elseif {[number $views] != [number $flat]} {
            lappend one_sided [list $name $mode $corner $check [ps $views] [ps $flat]]
          }
        }
        set views_worst [worst $views_values]
        set flat_worst [worst $flat_values]
        lappend row [ps $views_worst] [ps $flat_worst] [difference $views_worst $flat_worst] \
          [expr {[llength $gaps] ? "[ps [tcl::mathfunc::min {*}$gaps]] to [ps [tcl::mathfunc::max {*}$gaps]]" : "none"}]
      }
      lappend group_rows $row
    }
  }
  list $group_rows [lsort -real -decreasing -index 6 $optimistic] $one_sided
}
lassign [compare "celestite flat"] group_rows optimistic one_sided
lassign [compare "celestite flat, layout parasitics"] layout_rows layout_optimistic layout_one_sided

# sample arcs
set arc_rows {}
foreach case $cases {
  lassign $case mode corner
  foreach row [rows_of arc "celestite views" $case] {
    lassign $row name check views_slack library views_value views_clock views_crpr
    set flat_row [lsearch -inline -exact -index 0 -all [rows_of arc "celestite flat" $case] $name]
    set flat_row [lsearch -inline -exact -index 1 $flat_row $check]
    lassign $flat_row - - flat_slack - flat_value flat_clock flat_crpr
    set input [expr {[dict get $ports [list $mode $corner $name] direction] eq "input"}]

    # a larger setup time, hold time or setup delay costs slack, a larger hold delay gives it
    set optimism [difference $flat_value $views_value]
    if {!$input && $check eq "hold" && $optimism ne "none"} {
      set optimism [format %.1f [expr {-$optimism}]]
    }
    lappend arc_rows [list $name $mode $corner [expr {$input ? "$check time" : "$check delay"}] [ps $library] [ps $views_value] \
      [ps $flat_value] $optimism [ps $views_clock] [ps $flat_clock] [ps [expr {[number $flat_crpr] ? abs($flat_crpr) : "none"}]] \
      [difference $views_slack $flat_slack]]
  }
}

proc csv_table {header body} {
  set text ".. csv-table::\n   :header: [join [lmap name $header {string cat \"$name\"}] {, }]\n\n"
  foreach row $body {
    append text "   [join [lmap field $row {string cat \"[string map {\" \"\"} $field]\"}] {, }]\n"
  }
  return "$text\n"
}

set run [lindex [lindex [rows_of inputs "celestite views" {func slow}] 0] end]
set text ".. made by scripts/views_table.tcl from the rows of scripts/views_test.tcl, run: $run\n\n"
append text "Hand-off views against flat timing\n==================================\n\n"
append text "The top's LEF abstract and Liberty model are read into a session of their own with a wrapper that\n"
append text "passes every port of ``celestite`` straight through, and timed in each mode with the Liberty model of\n"
append text "that mode. The flat top is timed with the same port budgets, once with the parasitics of the other\n"
append text "timing checks, the sign-off command's extraction from which the hand-off views are written, and once\n"
append text "with the layout's own. In every session the budgets on ``clk_core`` and ``pclk`` (on ``scan_clk`` in\n"
append text "shift) count from the clock edge at the port plus an outside tree latency, which is the mean\n"
append text "insertion that the first flat session measures in the mode at the corner. The constraints' derates\n"
append text "apply to the model's delay arcs as to any cell, and its setup and hold arcs are used as written. A\n"
append text "difference is the views' slack minus the flat slack, so a positive one means that the views are\n"
append text "optimistic.\n\n"
append text [csv_table {mode corner clock "outside latency ps"} [concat {*}[lmap case $cases {
  lmap row [rows_of latency "celestite flat" $case] {list {*}$case [lindex $row 0] [ps [lindex $row 1]]}
}]]]
set clock_ports [lsort -dictionary [lsort -unique [concat {*}[dict values $uncompared_ports]]]]
append text "The [llength $clock_ports] clock and test control ports are not compared. The slack of a clock port in\n"
append text "the flat top is that of every path its clock launches, which the model hides, and the test controls\n"
append text "are held constant in each mode.\n\n"

set group_header {"port group" mode corner ports "setup views ps" "setup flat ps" "difference ps" "per port" \
  "hold views ps" "hold flat ps" "difference ps" "per port"}
append text "Port groups\n-----------\n\n"
append text "Worst slack of each group against the flat top with the parasitics of the other timing checks, and\n"
append text "the spread of the differences port by port.\n\n"
append text [csv_table $group_header $group_rows]

set title "Ports more optimistic in the views than $optimism_limit ps"
append text "$title\n[string repeat - [string length $title]]\n\n"
if {[llength $optimistic]} {
  append text [csv_table {port mode corner check "views ps" "flat ps" "difference ps" "flat endpoint"} $optimistic]
} else {
  append text "None, in either mode at either corner.\n\n"
}
append text "Ports timed at one level only\n-----------------------------\n\n"
if {[llength $one_sided]} {
  append text [csv_table {port mode corner check "views ps" "flat ps"} $one_sided]
} else {
  append text "None.\n\n"
}

append text "Against the layout's own parasitics\n-----------------------------------\n\n"
append text "The same comparison with the flat top on the layout's own extraction, which the flow's timing\n"
append text "reports and repairs read.\n"
append text "[llength $layout_optimistic] port checks are more optimistic in the views than $optimism_limit ps.\n\n"
append text [csv_table $group_header $layout_rows]
if {[llength $layout_optimistic]} {
  append text [csv_table {port mode corner check "views ps" "flat ps" "difference ps" "flat endpoint"} $layout_optimistic]
}

append text "Liberty arcs of sample ports\n----------------------------\n\n"
append text "For an input, the setup or hold time that the port sees against the clock edge at the clock's source.\n"
append text "For an output, the delay from the launching clock edge to the port. The Liberty column is the model's\n"
append text "own arc, a check as written and a delay with the session's derate. The views column adds the drivers\n"
append text "that the constraints put on the wrapper's ports. The clock columns give the latency of a generated\n"
append text "capture clock (``chN_wckL`` for a write lane). The views have no common clock path to credit, so the\n"
append text "flat CRPR is part of the slack difference. The flat top has the parasitics of the other timing checks.\n\n"
append text [csv_table {port mode corner arc "Liberty ps" "views ps" "flat ps" "views optimistic by ps" "clock views ps" \
  "clock flat ps" "CRPR flat ps" "slack difference ps"} $arc_rows]

append text "Sessions\n--------\n\n"
foreach row [lsort -unique [lmap row $rows {
  if {[lindex $row 0] ne "inputs"} continue
  lassign $row - level mode corner netlist view_file extra
  string cat "$level in $mode at the $corner corner: [file tail $netlist], [file tail $view_file], " \
    [join [lrange [file split $extra] end-2 end] /]
}]] {
  append text "* $row\n"
}
append text "\n::\n\n"
foreach line $sessions {
  append text "   $line\n"
}
if {[llength $failures]} {
  append text "\nMissing or failed:\n\n"
  foreach line $failures {
    append text "* $line\n"
  }
}

set channel [open $table w]
puts -nonewline $channel $text
close $channel
if {[llength $failures]} {
  puts "views_table: FAIL, [lindex $failures 0][expr {[llength $failures] > 1 ? " and [expr {[llength $failures] - 1}] more" : ""}]"
  exit 1
}
puts "views_table: PASS, $table from [llength $row_files] sessions, [llength $optimistic] port checks optimistic by more than $optimism_limit ps"
exit 0
