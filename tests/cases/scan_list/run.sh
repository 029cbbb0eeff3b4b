#!/bin/sh
# each case gives the scan list a faulty copy of the routed partition, or
# stitching lengths that differ from it, and passes only when the list fails
# for that reason and writes nothing; run it from any folder, with the output
# folder as its argument (build/scan-list/cases by default)
cd "$(dirname "$0")/../../.." || exit 1
out=$(realpath -m "${1:-build/scan-list/cases}")
mkdir -p "$out"
rm -f "$out"/*.odb "$out"/*.txt "$out"/*.out
failed=0

channel_run() {
  make --no-print-directory --eval "scan-list-case: ; \$(CHANNEL_FLOW) run RUN_SCRIPT=$1 RUN_LOG_NAME_STEM=$2" scan-list-case
}

broken_copy() {
  BREAK_MODE=$1 BREAK_DB=$out/$1.odb channel_run "$PWD/tests/cases/scan_list/break_chain.tcl" scan_list_break_$1 \
    > "$out/$1_copy.out" 2>&1 || { echo "$1: no faulty copy made"; tail -n 3 "$out/$1_copy.out"; failed=1; }
}

expect_failure() {
  name=$1
  reason=$2
  shift 2
  if (
    export SCAN_LIST="$out/$name.txt" "$@"
    channel_run "$PWD/flow/common/write_scan_list.tcl" scan_list_$name
  ) > "$out/$name.out" 2>&1; then
    echo "$name: the list was written"
    failed=1
  elif ! grep -q "scan list: .*$reason" "$out/$name.out"; then
    echo "$name: the list failed without '$reason'"
    tail -n 3 "$out/$name.out"
    failed=1
  elif [ -e "$out/$name.txt" ]; then
    echo "$name: a list was left behind"
    failed=1
  else
    echo "$name: failed as it must: $(grep -m1 "scan list: .*$reason" "$out/$name.out")"
  fi
}

# the scan input of a flop in chain 1 left open
broken_copy scan
expect_failure open_scan_input "chain 1 breaks at net" SCAN_DB="$out/scan.odb"

# the clock pin of the same flop on a net that nothing drives
broken_copy clock
expect_failure undriven_clock "clock of .* leads to no port" SCAN_DB="$out/clock.odb"

# stitching that reported one flop fewer on chain 2
awk '/^chain 2:/ { sub(/ 1068 scan flops/, " 1067 scan flops") } { print }' \
  build/channel/reports/asap7/channel/base/3_scan_chains.txt > "$out/3_scan_chains.txt"
expect_failure short_report "chain 2 has 1068 scan flops .* gives 1067" SCAN_CHAINS_REPORT="$out/3_scan_chains.txt"

exit $failed
