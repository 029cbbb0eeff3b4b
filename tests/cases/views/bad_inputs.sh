#!/bin/sh
# each case gives the views test a bad input, derived from the views that
# the make rule reads, through the rule's own variables, and passes only when
# the test fails for that reason; run it from any folder, with the output
# folder as its argument (build/stachecks/views/cases by default)
cd "$(dirname "$0")/../../.." || exit 1
out=$(realpath -m "${1:-build/stachecks/views/cases}")
mkdir -p "$out"
rm -rf "$out"/*.out "$out"/*.rows "$out"/*.log "$out"/table
failed=0

setting() {
  make -s --no-print-directory -f tools/checks_sta.mk --eval "sta-setting: ; @echo \$($1)" sta-setting
}
netlist=$(setting STA_TOP_NETLIST)
view_lef=$(setting STA_VIEW_LEF)
func_models=$(setting STA_VIEW_LIB_DIR_func)
runs=$(setting STA_VIEWS_DIR)

expect_failure() {
  name=$1
  reason=$2
  shift 2
  if "$@" > "$out/$name.out" 2>&1; then
    echo "$name: the check passed"
    failed=1
  elif ! grep -Eq "FAIL, $reason" "$out/$name.out"; then
    echo "$name: the check failed without '$reason'"
    tail -n 3 "$out/$name.out"
    failed=1
  else
    echo "$name: failed as it must: $(grep -m1 FAIL "$out/$name.out")"
  fi
}

# the wrapper, and outside latencies of the cap in each mode, so that no
# flat session is needed
tclsh scripts/views_wrapper.tcl "$netlist" "$out/celestite_wrapper.v" || exit 1
printf '%s\n' 'latency {celestite flat} func slow clk_core 595' 'latency {celestite flat} func slow pclk 150' \
  > "$out/views_flat_func_slow.rows"
printf '%s\n' 'latency {celestite flat} shift slow scan_clk 595' > "$out/views_flat_shift_slow.rows"

wrapped() {
  name=$1
  shift
  make --no-print-directory -f tools/checks_sta.mk sta-session STA_SCRIPT=views_test STA_LEVEL=wrapped STA_DIR="$out" \
    STA_VIEWS_DIR="$out" STA_SESSION_CORNER=slow STA_SESSION_ROWS="$out/$name.rows" "$@"
}

# the same session on the views as they are, which must pass
if wrapped good_views > "$out/good_views.out" 2>&1; then
  echo "good_views: passed as it must: $(grep -m1 PASS "$out/good_views.out")"
else
  echo "good_views: the views as they are fail, so no case below can show its own fault"
  tail -n 3 "$out/good_views.out"
  failed=1
fi

# the func model of the slow corner without the pin group of apb_sel
mkdir -p "$out/no_apb_sel"
awk '/^    pin\("apb_sel"\) \{/ {skip = 1} !skip {print} skip && /^    \}$/ {skip = 0}' \
  "$func_models/celestite_slow.lib" > "$out/no_apb_sel/celestite_slow.lib"
expect_failure liberty_port "1 ports of the netlist are not found in the Liberty view, first apb_sel$" \
  wrapped liberty_port STA_VIEW_LIB_DIR_func="$out/no_apb_sel"

# the abstract without the pin apb_sel
awk '/^  PIN apb_sel$/ {skip = 1} !skip {print} skip && /^  END apb_sel$/ {skip = 0}' "$view_lef" > "$out/no_apb_sel.lef"
expect_failure lef_pin "1 ports of the netlist are not found in the LEF view, first apb_sel$" \
  wrapped lef_pin STA_VIEW_LEF="$out/no_apb_sel.lef"

# a func model that is not there
expect_failure absent_model "missing file '$out/absent/celestite_slow.lib'$" \
  wrapped absent_model STA_VIEW_LIB_DIR_func="$out/absent"

# a shift model that is not there, beside a func model that is
expect_failure absent_shift_model "missing file '$out/absent/celestite_slow.lib'$" \
  wrapped absent_shift_model STA_SESSION_MODE=shift STA_VIEW_LIB_DIR_shift="$out/absent"

# a wrapper from a file that holds no module celestite
expect_failure no_module "no port of module celestite in $out/no_apb_sel/celestite_slow.lib$" \
  tclsh scripts/views_wrapper.tcl "$out/no_apb_sel/celestite_slow.lib" "$out/no_module.v"

# the rows of the last full run, whose table must pass, then the same with
# the sample arcs of the views session in func at the slow corner left out
if ls "$runs"/views_wrapper_func_slow.rows > /dev/null 2>&1; then
  mkdir -p "$out/table"
  for rows in "$runs"/views_*.rows; do
    cp "$rows" "${rows%.rows}.log" "$out/table/"
  done
  if tclsh scripts/views_table.tcl "$out/full_run.rst" "$out"/table/views_*.rows > "$out/full_run.out" 2>&1; then
    grep -v '^arc ' "$runs/views_wrapper_func_slow.rows" > "$out/table/views_wrapper_func_slow.rows"
    expect_failure no_arcs "no arc rows of celestite views in func at the slow corner( and [0-9]+ more)?$" \
      tclsh scripts/views_table.tcl "$out/no_arcs.rst" "$out"/table/views_*.rows
  else
    echo "no_arcs: the rows of the last full run in $runs do not make a table"
    tail -n 1 "$out/full_run.out"
    failed=1
  fi
else
  echo "no_arcs: no rows of a full run in $runs"
  failed=1
fi

exit $failed
