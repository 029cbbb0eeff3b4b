#!/bin/sh
# each case gives a timing check a bad input or a tighter limit, at the slow
# corner in func, and passes only when the check fails for that reason alone;
# run it from any folder, with the output folder as its argument
# (build/stachecks/cases by default)
cd "$(dirname "$0")/../../.." || exit 1
out=$(realpath -m "${1:-build/stachecks/cases}")
mkdir -p "$out"
rm -f "$out"/*.out "$out"/*.rows "$out"/*.log
failed=0

expect_failure() {
  name=$1
  reason=$2
  shift 2
  if "$@" > "$out/$name.out" 2>&1; then
    echo "$name: the check passed"
    failed=1
  elif ! grep -q "FAIL.*$reason" "$out/$name.out"; then
    echo "$name: the check failed without '$reason'"
    tail -n 3 "$out/$name.out"
    failed=1
  else
    echo "$name: failed as it must: $(grep -m1 FAIL "$out/$name.out")"
  fi
}

session() {
  script=$1
  level=$2
  name=$3
  shift 3
  make --no-print-directory -f tools/checks_sta.mk sta-session STA_SCRIPT=$script STA_LEVEL=$level STA_DIR="$out" \
    STA_SESSION_CORNER=slow STA_SESSION_MODE=func STA_SESSION_ROWS="$out/$name.rows" "$@"
}

# a copy of the constraints with one line changed; the case fails when the
# line is not found
faulty_constraints() {
  name=$1
  file=$2
  edit=$3
  mkdir -p "$out/$name"
  cp constraints/*.sdc "$out/$name/"
  sed -e "$edit" "constraints/$file" > "$out/$name/$file"
  if cmp -s "constraints/$file" "$out/$name/$file"; then
    echo "$name: '$edit' changes nothing in $file"
    failed=1
  fi
}

# a read lane spread limit of 1 ps, which the partition's lanes exceed
expect_failure tight_spread "missed: channel rd0 spread, channel rd1 spread$" \
  session lane_report partition tight_spread STA_RQK_SPREAD_MAX=1

# flat timing with the partition's parasitics missing
expect_failure missing_spef "missing file '$out/absent.spef'" \
  session flat_timing flat missing_spef STA_CHANNEL_SPEF_slow="$out/absent.spef"

# the partition's parasitics without the net of wr0_data[0], whose only load
# is its output port
spef=$(make -s --no-print-directory -f tools/checks_sta.mk --eval 'sta-spef: ; @echo $(STA_CHANNEL_SPEF_slow)' sta-spef)
awk -v net='wr0_data[0]' '
  $1 == "*NAME_MAP" { names = 1 }
  names && $2 == net && index_of == "" { index_of = $1 }
  $1 == "*D_NET" && ($2 == index_of || $2 == net) { skip = 1 }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
' "$spef" > "$out/no_wr0_data.spef"
if [ "$(grep -c '^\*D_NET' "$spef")" -ne "$(($(grep -c '^\*D_NET' "$out/no_wr0_data.spef") + 1))" ]; then
  echo "port_net_spef: no net of wr0_data[0] taken out of $spef"
  failed=1
fi
expect_failure port_net_spef "1 driven nets have no parasitics" \
  session flat_timing partition port_net_spef STA_CHANNEL_SPEF_slow="$out/no_wr0_data.spef"

# the top's netlist with the driver of tm_cell_valid fed from tm_cell_ready;
# the path from port to port also misses setup and hold against the budgets
netlist=$(make -s --no-print-directory -f tools/checks_sta.mk --eval 'sta-netlist: ; @echo $(STA_TOP_NETLIST)' sta-netlist)
awk '
  /^ [A-Za-z]/ { start = NR }
  { lines[NR] = $0 }
  /\.Y\(tm_cell_valid\)\);/ { driver = start }
  END {
    for (line = 1; line <= NR; line++) {
      if (line == driver) sub(/\.A\([^)]*\)/, ".A(tm_cell_ready)", lines[line])
      print lines[line]
    }
  }
' "$netlist" > "$out/valid_on_ready.v"
if cmp -s "$netlist" "$out/valid_on_ready.v"; then
  echo "valid_on_ready: no driver of tm_cell_valid changed in $netlist"
  failed=1
fi
expect_failure valid_on_ready "missed: tm_cell_valid depends on tm_cell_ready, negative setup slack, negative hold slack$" \
  session flat_timing flat valid_on_ready STA_TOP_NETLIST="$out/valid_on_ready.v"

# an SLVT limit of 3%, below the top's own share
expect_failure tight_slvt "missed: SLVT celestite, SLVT all$" \
  session clock_report flat tight_slvt STA_SLVT_MAX_PCT=3

# a clk_core insertion limit of 160 ps, below the partition's latest sink
expect_failure clock_insertion "missed: insertion channel, insertion all$" \
  session clock_report partition clock_insertion STA_INSERTION_MAX=160

# a clk_core skew limit of 10 ps, below the partition's skew
expect_failure clock_skew "missed: skew channel, skew all$" \
  session clock_report partition clock_skew STA_SKEW_MAX=10

# an rqk insertion limit of 60 ps, below both read lanes
expect_failure rqk_insertion "missed: channel rd0 insertion, channel rd1 insertion$" \
  session lane_report partition rqk_insertion STA_RQK_INSERTION_MAX=60

# a write skew limit of 3 ps, below both write lanes
expect_failure write_skew "missed: channel wr0 skew, channel wr1 skew$" \
  session lane_report partition write_skew STA_WRITE_SKEW_MAX=3

# read lane 0's data 300 ps later than its budget, which its setup margin
# can't take
faulty_constraints lane_setup channel.func.sdc 's/-clock rqk0 -max 600 /-clock rqk0 -max 900 /'
expect_failure lane_setup "missed: channel rd0 setup$" \
  session lane_report partition lane_setup STA_CONSTRAINTS="$out/lane_setup"

# read lane 0's data 400 ps earlier than its budget, which its hold margin
# can't take
faulty_constraints lane_hold channel.func.sdc 's/-clock rqk0 -min 150 /-clock rqk0 -min -250 /'
expect_failure lane_hold "missed: channel rd0 hold$" \
  session lane_report partition lane_hold STA_CONSTRAINTS="$out/lane_hold"

# traffic manager inputs that arrive 40 ps later than their budget, against
# the outside clock at the insertion cap
faulty_constraints port_budget celestite.func.sdc 's/-max 560 \[get_ports -filter "direction == input" tm_\*\]/-max 600 [get_ports -filter "direction == input" tm_*]/'
expect_failure port_budget "missed: tm inputs max$" \
  session clock_report flat port_budget STA_CONSTRAINTS="$out/port_budget"

# the partition's top side inputs 156 ps later than their budget
faulty_constraints negative_slack channel.func.sdc 's/^set top_side_budget 444$/set top_side_budget 600/'
expect_failure negative_slack "missed: negative setup slack$" \
  session flat_timing partition negative_slack STA_CONSTRAINTS="$out/negative_slack"

# a table with no session behind it
expect_failure no_rows "no rows for 'lanes'" tclsh scripts/sta_tables.tcl lanes "$out/no_rows.rst"

exit $failed
