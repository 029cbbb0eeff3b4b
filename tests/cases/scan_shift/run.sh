#!/bin/sh
# each case gives the scan shift check a broken copy of a final netlist, or
# chain counts and lengths that differ from it, and passes only when the
# check fails for that reason alone; run it from any folder, with the output
# folder as its argument (build/checks/scan/cases by default). The case on
# the top's own chains simulates the whole top, some ten minutes.
cd "$(dirname "$0")/../../.." || exit 1
out=$(realpath -m "${1:-build/checks/scan/cases}")
mkdir -p "$out"
rm -f "$out"/*.out "$out"/*.v
failed=0

# netlists, chains and lengths as the make rule gives them
setting() {
  make -s --no-print-directory --eval "scan-setting: ; @echo \$($1)" scan-setting
}
channel_netlist=$(setting CHANNEL_FINAL_NETLIST)
top_netlist=$(setting CELESTITE_FINAL_NETLIST)
channel_chains=$(setting CHANNEL_CHAINS)
top_chains=$(setting CELESTITE_CHAINS)
channel_length=$(setting CHANNEL_CHAIN_LENGTH)
top_length=$(setting CELESTITE_CHAIN_LENGTH)
own_length=$(setting CELESTITE_OWN_CHAIN_LENGTH)

# the reason must be in the output, and no chain may fail but those that
# the reason names
expect_failure() {
  name=$1
  reason=$2
  chains=$3
  shift 3
  if "$@" > "$out/$name.out" 2>&1; then
    echo "$name: the check passed"
    failed=1
  elif ! grep -Eq "$reason" "$out/$name.out"; then
    echo "$name: the check failed without '$reason'"
    tail -n 3 "$out/$name.out"
    failed=1
  elif [ "$(grep -Ec '^chain .*FAIL' "$out/$name.out")" -ne "$chains" ]; then
    echo "$name: $(grep -Ec '^chain .*FAIL' "$out/$name.out") chains failed, not $chains"
    failed=1
  else
    echo "$name: failed as it must: $(grep -Em1 "$reason" "$out/$name.out")"
  fi
}

broken_copy() {
  python3 tests/cases/scan_shift/break_chain.py "$@" > "$out/$(basename "$2" .v)_copy.out" 2>&1 ||
    { echo "$(basename "$2" .v): no broken copy made"; cat "$out/$(basename "$2" .v)_copy.out"; failed=1; }
}

channel_check() {
  python3 scripts/scan_shift.py --level channel --chains "$channel_chains" --length "$channel_length" "$@"
}

# a flop of partition chain 2 with its scan input tied low
broken_copy "$channel_netlist" "$out/channel_tie.v"
expect_failure channel_tie '^chain +2 +length +- .*FAIL no transition$' 1 \
  channel_check --netlist "$out/channel_tie.v" --out "$out/channel_tie"

# a chain count that the partition does not have
expect_failure chain_count "scan shift: FAIL, .* has $channel_chains chains, channel must have 5$" 0 \
  python3 scripts/scan_shift.py --level channel --chains 5 --length "$channel_length" --netlist "$channel_netlist" \
    --out "$out/chain_count"

# a length range for chains that the partition does not have
expect_failure absent_chain "scan shift: FAIL, length 3-4=1:2 names chains that channel does not have" 0 \
  channel_check --length 3-4=1:2 --netlist "$channel_netlist" --out "$out/absent_chain"

# the top without the partition's netlist
expect_failure no_partition "scan shift: FAIL, no partition netlist" 0 \
  python3 scripts/scan_shift.py --level celestite --chains "$top_chains" --length "$top_length" --netlist "$top_netlist" \
    --out "$out/no_partition"

# the partition's netlist given twice below the top
expect_failure partition_and_link "scan shift: FAIL, --partition and --link both name the netlists below the level" 0 \
  python3 scripts/scan_shift.py --level celestite --chains "$top_chains" --length "$top_length" --netlist "$top_netlist" \
    --partition "$channel_netlist" --link "$channel_netlist" --out "$out/partition_and_link"

# the first flop of the top's own chain 32 with its scan input tied low
broken_copy "$top_netlist" "$out/top_tie.v" --flops 'u_apb_regs.core_rdata[17]$_DFF_P_'
expect_failure top_tie '^chain +32 +length +- .*FAIL no transition$' 1 \
  python3 scripts/scan_shift.py --level celestite --chains "$top_chains" --length "$top_length" --length "$own_length" \
    --netlist "$out/top_tie.v" --partition "$channel_netlist" --out "$out/top_tie"

exit $failed
