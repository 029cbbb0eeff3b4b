# tables of runs/ from the rows that the timing check sessions write, with
# each session's summary line from its log beside the rows
# tclsh sta_tables.tcl flat|clocks|lanes TABLE.rst ROWS...
lassign $argv kind table
set row_files [lsort [lrange $argv 2 end]]
if {$kind ni {flat clocks lanes} || ![llength $row_files]} {
  puts "sta_tables: FAIL, no rows for '$kind'"
  exit 1
}

set rows {}
set sessions {}
set failed 0
foreach file $row_files {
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
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set summary [lindex $lines end]
  }
  if {![regexp {: PASS, } $summary]} {
    set failed 1
  }
  lappend sessions $summary
}

proc rows_of {kind} {
  lmap row $::rows {
    if {[lindex $row 0] ne $kind} continue
    lrange $row 1 end
  }
}

proc ps {value} {
  format %.1f $value
}

proc csv_table {header body} {
  set text ".. csv-table::\n   :header: [join [lmap name $header {string cat \"$name\"}] {, }]\n\n"
  foreach row $body {
    append text "   [join [lmap field $row {string cat \"[string map {\" \"\"} $field]\"}] {, }]\n"
  }
  return "$text\n"
}

set script [dict get {flat flat_timing clocks clock_report lanes lane_report} $kind]
set run [lindex [lindex [rows_of inputs] 0] end]
set text ".. made by scripts/sta_tables.tcl from the rows of scripts/$script.tcl, run: $run\n\n"

# inputs of every session
set inputs [lsort -unique [lmap row [rows_of inputs] {
  lassign $row level mode corner netlist spef block_file
  string cat "$level at the $corner corner: [file tail $netlist] with $spef" \
    [expr {$block_file ne "" ? ", partition [join [lrange [file split $block_file] end-3 end] /]" : ""}]
}]]

switch $kind {
  flat {
    append text "Flat timing\n===========\n\n"
    append text [csv_table {level mode corner "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps" result} \
      [lmap row [lsort -index 0 [rows_of summary]] {
        lassign $row level mode corner setup setup_tns hold hold_tns
        list $level $mode $corner [ps $setup] [ps $setup_tns] [ps $hold] [ps $hold_tns] \
          [expr {$setup >= 0 && $hold >= 0 ? "pass" : "fail"}]
      }]]
    append text "Worst paths across the partition boundary\n------------------------------------------\n\n"
    append text [csv_table {level mode corner boundary check "slack ps" startpoint endpoint} \
      [lmap row [rows_of crossing] {
        lassign $row level mode corner boundary side slack start end
        list $level $mode $corner $boundary [dict get {max setup min hold} $side] [ps $slack] $start $end
      }]]
    append text "Cell output valid against its ready\n-----------------------------------\n\n"
    append text "Timing paths, constrained or not, from the ready input to the valid output of the cell output port.\n\n"
    append text [csv_table {level mode corner from to paths result} \
      [lmap row [lsort [rows_of handshake]] {
        lassign $row level mode corner from to count
        list $level $mode $corner $from $to $count [expr {$count == 0 ? "pass" : "fail"}]
      }]]
  }
  clocks {
    lassign [lindex [rows_of limits] 0] low high skew slvt
    append text "Clock insertion and threshold flavours\n======================================\n\n"
    append text "clk_core insertion from its port, midway between early and late arrival, at every flop\n"
    append text "and SRAM clock pin (limits: at most $high ps, skew at most $skew ps; sinks outside $low to $high ps are counted).\n\n"
    append text [csv_table {level corner sinks "min ps" "mean ps" "max ps" "skew ps" "outside" result} \
      [lmap row [rows_of latency] {
        lassign $row session corner name sinks low mean max spread outside result
        list $name $corner $sinks [ps $low] [ps $mean] [ps $max] [ps $spread] $outside $result
      }]]
    append text "Sinks outside the window (the three earliest and latest of each level)\n----------------------------------------------------------------------\n\n"
    append text [csv_table {level corner "clock pin" "insertion ps"} \
      [lmap row [rows_of outside] {
        lassign $row session corner name pin time
        list $name $corner $pin [ps $time]
      }]]
    append text "Ports against an outside clock balanced to $high ps at SS\n---------------------------------------------------------\n\n"
    append text "At FF the outside clock is the cap scaled by the ratio of the flat mean insertion at FF to that at SS.\n\n"
    set outside_clock {}
    foreach row [rows_of outside_clock] {
      lassign $row session corner latency
      dict set outside_clock $corner $latency
    }
    append text [csv_table {"port group" corner "outside clock ps" check "slack ps" startpoint endpoint result} \
      [lmap row [rows_of port] {
        lassign $row session corner group side slack start end result
        list $group $corner [ps [dict get $outside_clock $corner]] [dict get {max setup min hold} $side] [ps $slack] $start $end $result
      }]]
    append text "SLVT share of the cells with a timing model (limit $slvt%)\n----------------------------------------------------------\n\n"
    append text [csv_table {level cells SLVT LVT RVT "SLVT %" result} [lsort -unique -index 0 [lmap row [rows_of slvt] {
      lassign $row session corner name cells slvt_count lvt rvt share result
      list $name $cells $slvt_count $lvt $rvt [format %.1f $share] $result
    }]]]
  }
  lanes {
    lassign [lindex [rows_of limits] 0] insertion spread skew
    append text "Lane report\n===========\n\n"
    append text "Read lanes: rqk insertion from the lane's clock port to every register of the lane (limit $insertion ps),\n"
    append text "its spread (limit $spread ps), and the worst setup and hold slack of the lane's data from its ports.\n"
    append text "Write lanes: data and enable minus wck at the pins (limit $skew ps either way), and the worst\n"
    append text "setup and hold slack against the 400 ps window.\n\n"
    append text "Read lanes\n----------\n\n"
    append text [csv_table {level placement lane corner registers "min ps" "max ps" "" "spread ps" "" "setup ps" "" "hold ps" ""} \
      [lmap row [rows_of read] {
        lassign $row level corner block lane sinks low high high_result spread spread_result setup setup_result hold hold_result
        list $level $block $lane $corner $sinks [ps $low] [ps $high] $high_result [ps $spread] $spread_result \
          [ps $setup] $setup_result [ps $hold] $hold_result
      }]]
    append text "Write lanes\n-----------\n\n"
    append text [csv_table {level placement lane corner bits "earliest ps" "latest ps" "skew ps" "" "setup ps" "" "hold ps" ""} \
      [lmap row [rows_of write] {
        lassign $row level corner block lane bits low high skew_value skew_result setup setup_result hold hold_result
        list $level $block $lane $corner $bits [ps $low] [ps $high] [ps $skew_value] $skew_result \
          [ps $setup] $setup_result [ps $hold] $hold_result
      }]]
  }
}

append text "Sessions\n--------\n\n"
foreach line $inputs {
  append text "* $line\n"
}
append text "\n::\n\n"
foreach line $sessions {
  append text "   $line\n"
}

set channel [open $table w]
puts -nonewline $channel $text
close $channel
puts "sta_tables: [expr {$failed ? "FAIL" : "PASS"}], $table from [llength $row_files] sessions"
exit $failed
