#!/bin/sh
# each case gives the four-state reset check a broken copy of a final
# netlist, or the wrong netlists below it, and passes only when the check
# fails for that reason alone; run it from any folder, with the output folder
# as its argument (build/checks/reset/cases by default)
cd "$(dirname "$0")/../../.." || exit 1
out=$(realpath -m "${1:-build/checks/reset/cases}")
mkdir -p "$out"
rm -f "$out"/*.out "$out"/*.v
failed=0

# netlists as the make rule gives them
setting() {
  make -s --no-print-directory --eval "reset-setting: ; @echo \$($1)" reset-setting
}
channel_netlist=$(setting CHANNEL_FINAL_NETLIST)
top_netlist=$(setting CELESTITE_FINAL_NETLIST)

expect_failure() {
  name=$1
  reason=$2
  shift 2
  if "$@" > "$out/$name.out" 2>&1; then
    echo "$name: the check passed"
    failed=1
  elif ! grep -Eq "$reason" "$out/$name.out"; then
    echo "$name: the check failed without '$reason'"
    tail -n 3 "$out/$name.out"
    failed=1
  else
    echo "$name: failed as it must: $(grep -Em1 "$reason" "$out/$name.out")"
  fi
}

# credit_win's flop holding its own output instead of taking its reset; it
# alone must be unknown after the resets
python3 tests/cases/reset_xcheck/lose_reset.py "$channel_netlist" "$out/lost_reset.v" > "$out/lost_reset_copy.out" 2>&1 ||
  { echo "lost_reset: no broken copy made"; cat "$out/lost_reset_copy.out"; failed=1; }
expect_failure lost_reset "four-state reset check of channel: FAIL" \
  python3 scripts/reset_xcheck.py --level channel --netlist "$out/lost_reset.v" --out "$out/lost_reset"
unknown=$(sed -n '/^control outputs /,$p' "$out/lost_reset.out" | grep -E '^  \S+ +\S*[xX]')
if [ "$(echo "$unknown" | awk '{print $1}')" != credit_win ]; then
  echo "lost_reset: the unknown outputs after the resets are '$unknown', not credit_win alone"
  failed=1
else
  echo "lost_reset: unknown after the resets, alone:$unknown"
fi

# the top without the partition's netlist
expect_failure no_partition "four-state reset check: FAIL, no partition netlist" \
  python3 scripts/reset_xcheck.py --level celestite --netlist "$top_netlist" --out "$out/no_partition"

# a partition netlist given below the partition itself
expect_failure partition_below_channel "four-state reset check: FAIL, --partition names the netlist below the top, not below channel" \
  python3 scripts/reset_xcheck.py --level channel --netlist "$channel_netlist" --partition "$channel_netlist" \
    --out "$out/partition_below_channel"

exit $failed
