#!/bin/sh
# each case gives the hand-off constraints of the routed partition an SDC
# that they can't stand in for, and passes only when the generation fails for
# that reason and writes nothing; run it from any folder, with the output
# folder as its argument (build/handoff-sdc/cases by default)
cd "$(dirname "$0")/../../.." || exit 1
out=$(realpath -m "${1:-build/handoff-sdc/cases}")
mkdir -p "$out"
rm -f "$out"/*.sdc "$out"/*.out "$out"/*.log
failed=0

expect_failure() {
  name=$1
  reason=$2
  if make --no-print-directory --eval "handoff-sdc-case: ; \$(CHANNEL_FLOW) run \
      RUN_SCRIPT=\$(FLOW_DIR)/common/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$name LOG_DIR=$out \
      HANDOFF_SDC=$PWD/tests/cases/handoff_sdc/$name.sdc HANDOFF_OUT=$out/$name.sdc" handoff-sdc-case \
      > "$out/$name.out" 2>&1; then
    echo "$name: the constraints were written"
    failed=1
  elif ! grep -q "handoff sdc: .*$reason" "$out/$name.out"; then
    echo "$name: the generation failed without '$reason'"
    tail -n 3 "$out/$name.out"
    failed=1
  elif ls "$out/$name.sdc"* > /dev/null 2>&1; then
    echo "$name: constraints were left behind"
    failed=1
  else
    echo "$name: failed as it must: $(grep -m1 "handoff sdc: .*$reason" "$out/$name.out")"
  fi
}

# at_mean_arrival inside a delay command
expect_failure inline_arrival "no replacement for"

# a budget clock without a reference pin
expect_failure virtual_clock "gave no reference pin"

exit $failed
