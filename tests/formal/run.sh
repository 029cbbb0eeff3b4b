#!/bin/sh
# the reset synchronizer's bypass: with test_mode high its output equals its
# input in every state of its two stages, which the shift constraints rely on
# to leave the stages' recovery and removal out; the faulty copy in
# tests/cases/formal must give a counterexample
cd "$(dirname "$0")/../.." || exit 1
out=$(realpath -m "${1:-build/formal}")
mkdir -p "$out"
command -v sby > /dev/null || { echo "formal: FAIL, no sby on PATH"; exit 1; }

timeout 300 sby -f -d "$out/design" tests/formal/reset_sync_bypass.sby design > "$out/design.log" 2>&1
design=$?
timeout 300 sby -f -d "$out/fault" tests/formal/reset_sync_bypass.sby fault > "$out/fault.log" 2>&1
fault=$?

status=0
if [ $design -eq 0 ] && grep -q "DONE (PASS" "$out/design.log"; then
    echo "formal: reset_sync bypass proved"
else
    echo "formal: FAIL, reset_sync bypass not proved (exit $design), see $out/design.log"
    status=1
fi
if [ $fault -eq 2 ] && grep -q "DONE (FAIL" "$out/fault.log"; then
    echo "formal: the faulty copy fails as it must"
else
    echo "formal: FAIL, the faulty copy gave no counterexample (exit $fault), see $out/fault.log"
    status=1
fi
exit $status
