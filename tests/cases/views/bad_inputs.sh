#!/bin/sh
# each case gives the views test a bad input, derived from the current
# views, and passes only when the test fails for that reason
cd "$(dirname "$0")/../../.." || exit 1
out=${STA_DIR:-build/stachecks}/views/cases
results=build/celestite/results/asap7/celestite/base
mkdir -p $out
failed=0

expect_failure() {
  name=$1
  reason=$2
  shift 2
  if "$@" > $out/$name.out 2>&1; then
    echo "$name: the check passed"
    failed=1
  elif ! grep -q "FAIL.*$reason" $out/$name.out; then
    echo "$name: the check failed without '$reason'"
    tail -n 3 $out/$name.out
    failed=1
  else
    echo "$name: failed as it must: $(grep -m1 FAIL $out/$name.out)"
  fi
}

# the wrapper, and an outside latency of the cap, so that no flat session
# is needed
tclsh scripts/views_wrapper.tcl $results/6_final.v $out/celestite_wrapper.v || exit 1
printf '%s\n' 'latency {celestite flat} func slow clk_core 595' 'latency {celestite flat} func slow pclk 150' \
  > $out/views_flat_slow.rows

wrapped() {
  rows=$1
  shift
  make -f tools/checks_sta.mk sta-session STA_SCRIPT=views_test STA_LEVEL=wrapped STA_VIEWS_DIR=$out \
    STA_SESSION_ROWS=$out/$rows.rows "$@"
}

# the slow Liberty model without the pin group of apb_sel
awk '/^    pin\("apb_sel"\) \{/ {skip = 1} !skip {print} skip && /^    \}$/ {skip = 0}' \
  $results/celestite_slow.lib > $out/no_apb_sel.lib
expect_failure liberty_port "not found in the Liberty view" wrapped liberty_port STA_VIEW_LIB_slow=$out/no_apb_sel.lib

# the abstract without the pin apb_sel
awk '/^  PIN apb_sel$/ {skip = 1} !skip {print} skip && /^  END apb_sel$/ {skip = 0}' \
  $results/celestite.lef > $out/no_apb_sel.lef
expect_failure lef_pin "not found in the LEF view" wrapped lef_pin STA_VIEW_LEF=$out/no_apb_sel.lef

# a timing model that is not there
expect_failure absent_model "missing file" wrapped absent_model STA_VIEW_LIB_slow=$out/absent.lib

# a wrapper from a file that holds no module celestite
expect_failure no_module "no port of module celestite" tclsh scripts/views_wrapper.tcl $out/no_apb_sel.lib $out/no_module.v

# the rows of the last full run, with the sample arcs of one session left out
runs=${STA_DIR:-build/stachecks}/views
if ls $runs/views_wrapper_slow.rows > /dev/null 2>&1; then
  mkdir -p $out/table
  for rows in $runs/views_*.rows; do
    name=$(basename $rows .rows)
    cp $runs/$name.log $out/table/
    if [ $name = views_wrapper_slow ]; then
      grep -v '^arc ' $rows > $out/table/$name.rows
    else
      cp $rows $out/table/
    fi
  done
  expect_failure no_arcs "no arc rows of celestite views at the slow corner" \
    tclsh scripts/views_table.tcl $out/no_arcs.rst $out/table/views_*.rows
else
  echo "no_arcs: no rows of a full run in $runs"
  failed=1
fi

exit $failed
