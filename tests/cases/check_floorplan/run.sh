#!/bin/sh
# the floorplan check on the cases of make_cases.py: the good floorplans
# must pass, and each bad one must fail on its own fault with its count of
# misses; run it from any folder, with the output folder as its argument
# (build/check-floorplan/cases by default)
cd "$(dirname "$0")/../../.." || exit 1
out=$(realpath -m "${1:-build/check-floorplan/cases}")
mkdir -p "$out"
rm -f "$out"/*.out
cases=tests/cases/check_floorplan
failed=0

check() {
  floorplan=$1
  level=$2
  shift 2
  python3 scripts/check_floorplan.py --level $level --def $cases/$floorplan.def --config flow/$level/config.mk \
    --platform "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" "$@"
}

expect_pass() {
  name=$1
  shift
  if check "$@" > "$out/$name.out" 2>&1; then
    echo "$name: passed as it must: $(tail -n 1 "$out/$name.out")"
  else
    echo "$name: the check failed"
    grep MISS "$out/$name.out" | head -n 3
    failed=1
  fi
}

expect_failure() {
  name=$1
  reason=$2
  misses=$3
  shift 3
  if check "$@" > "$out/$name.out" 2>&1; then
    echo "$name: the check passed"
    failed=1
  elif ! grep -Eq "^MISS $reason$" "$out/$name.out"; then
    echo "$name: the check failed without '$reason'"
    grep MISS "$out/$name.out" | head -n 3
    failed=1
  elif ! grep -q "FAIL ($misses misses)$" "$out/$name.out"; then
    echo "$name: $(tail -n 1 "$out/$name.out"), not $misses misses"
    failed=1
  else
    echo "$name: failed as it must: $(grep -Em1 "^MISS $reason$" "$out/$name.out")"
  fi
}

expect_pass channel_good channel_good channel
expect_failure channel_clock_north "pin wck0 at \(.*\) is not on the bottom edge" 1 channel_clock_north channel
expect_failure channel_chain_no_lockup \
  "the chain from scan_in\[0\] goes from clk_core to rqk0 at u_rd_lane0.data\[0\] without a lockup latch" 3 \
  channel_chain_no_lockup channel --stitched
expect_failure channel_chain_muxed_clocks \
  "the chain from scan_in\[0\] holds 2 flops whose clock leads to no port, first word\[8\]" 3 \
  channel_chain_muxed_clocks channel --stitched
expect_failure channel_die_wide "die 104.328 x 52.110 um at .*, the frozen die is 104.274 x 52.110 um at the origin" 1 \
  channel_die_wide channel
expect_failure channel_sized "setting DIE_AREA is None, the frozen outline has .*" 2 \
  channel_good channel --config $cases/channel_sized.mk
expect_pass celestite_good celestite_good celestite --lef $cases/channel_block.lef
expect_failure celestite_north_unmirrored "macro u_ch1 is N, the plan has FS" 1 \
  celestite_north_unmirrored celestite --lef $cases/channel_block.lef
expect_failure celestite_strip_narrow "middle strip 54.810 to 144.450 um, the frozen strip is 54.810 to 144.720 um" 1 \
  celestite_strip_narrow celestite --lef $cases/channel_block.lef
expect_failure celestite_no_lef "no LEF size for channel of u_ch0" 11 celestite_good celestite
expect_pass celestite_stitched celestite_good celestite --lef $cases/channel_block.lef --stitched
expect_failure celestite_retime_broken "the chain from scan_in\[9\] reaches no scan output" 3 \
  celestite_retime_broken celestite --lef $cases/channel_block.lef --stitched
expect_failure celestite_chain_no_lockup \
  "the chain from scan_in\[35\] goes from scan_clk for clk_core to scan_clk for pclk at apb_flop35 without a lockup latch" 1 \
  celestite_chain_no_lockup celestite --lef $cases/channel_block.lef --stitched
expect_failure celestite_mux_on_scan_en "the chain from scan_in\[35\] holds 1 flops whose clock leads to no port, first apb_flop35" 1 \
  celestite_mux_on_scan_en celestite --lef $cases/channel_block.lef --stitched
expect_failure celestite_outputs_swapped "the chain from scan_in\[0\] reaches scan_out\[1\], not scan_out\[0\]" 3 \
  celestite_outputs_swapped celestite --lef $cases/channel_block.lef --stitched

exit $failed
