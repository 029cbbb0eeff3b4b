#!/bin/sh
# each case gives a timing check a bad input or a tighter limit, and passes
# only when the check fails for that reason
cd "$(dirname "$0")/../../.." || exit 1
out=build/stachecks/cases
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

# a read lane spread limit of 1 ps, which the partition's lanes exceed
expect_failure tight_spread "rd0 spread" \
  make -f tools/checks_sta.mk sta-session STA_SCRIPT=lane_report STA_LEVEL=partition \
    STA_RQK_SPREAD_MAX=1 STA_SESSION_ROWS=$out/tight_spread.rows

# flat timing with the partition's parasitics missing
expect_failure missing_spef "missing file" \
  make -f tools/checks_sta.mk sta-session STA_SCRIPT=flat_timing STA_LEVEL=flat \
    STA_CHANNEL_SPEF_slow=$out/absent.spef STA_SESSION_ROWS=$out/missing_spef.rows

# an SLVT limit of 3%, below the top's own share
expect_failure tight_slvt "SLVT celestite" \
  make -f tools/checks_sta.mk sta-session STA_SCRIPT=clock_report STA_LEVEL=flat \
    STA_SLVT_MAX_PCT=3 STA_SESSION_ROWS=$out/tight_slvt.rows

# a table with no session behind it
expect_failure no_rows "no rows" tclsh scripts/sta_tables.tcl lanes $out/no_rows.rst

exit $failed
