#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/tb}
mkdir -p "$out"

runs='+test=workload +seed=1
+test=fills +seed=2
+test=one_queue +seed=3
+test=order +seed=4
+test=full +seed=5
+test=errors +seed=6
+test=refresh +seed=7
+test=apb +seed=8 +write_latency=20
+test=resets +seed=9
+test=bridge +seed=10
+test=mix +seed=11 +write_latency=4
+test=mix +seed=12 +write_latency=12'
bench="model/reference_model.sv tb/bench_pkg.sv tb/phy_model.sv tb/tm_agent.sv tb/apb_driver.sv tb/celestite_tb.sv"

# runs and sources from the design description when it exists
design=designs/celestite.json
if [ -f "$design" ]; then
    runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
    bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
fi
if [ $# -gt 0 ]; then
    runs="$*"
fi

if [ -n "${RTL_FILES:-}" ]; then
    rtl="$RTL_FILES"
elif [ -f "$design" ]; then
    rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
    rtl="$rtl $(ls models/sram/*.sv | tr '\n' ' ')"
else
    rtl="rtl/celestite_pkg.sv $(ls rtl/*/*_pkg.sv 2>/dev/null | tr '\n' ' ')"
    rtl="$rtl $(ls rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv models/sram/*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ')"
fi

# kit cells that the RTL instantiates get functional models here
cells=$(cat $rtl | grep -o '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sort -u || true)
: > "$out/kit_cells.sv"
for cell in $cells; do
    case "$cell" in
        ICGx*_ASAP7_75t_*)
            cat >> "$out/kit_cells.sv" <<CELL
module $cell (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
CELL
            ;;
        INVx*_ASAP7_75t_*)
            echo "module $cell (input logic A, output logic Y); assign Y = ~A; endmodule" >> "$out/kit_cells.sv"
            ;;
        BUFx*_ASAP7_75t_*)
            echo "module $cell (input logic A, output logic Y); assign Y = A; endmodule" >> "$out/kit_cells.sv"
            ;;
        *)
            echo "run_bench: no model for kit cell $cell" >&2
            exit 1
            ;;
    esac
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module celestite_tb \
    --Mdir "$out/obj" -o bench --build-jobs 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    ${VERILATOR_FLAGS:-} $(echo "$rtl" | tr ' ' '\n' | sed -n 's|^\(.*\)/[^/]*$|-I\1|p' | sort -u) \
    $(echo "$bench" | tr ' ' '\n' | grep '_pkg\.sv$\|reference_model' | tr '\n' ' ') $rtl "$out/kit_cells.sv" \
    $(echo "$bench" | tr ' ' '\n' | grep -v '_pkg\.sv$\|reference_model' | tr '\n' ' ') > "$out/build.log" 2>&1 || {
    grep -m 5 '%Error' "$out/build.log" >&2
    echo "run_bench: the bench does not build, see $out/build.log" >&2
    exit 1
}

rm -f "$out/failed"
echo "$runs" | while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/run.$name.log"
    start=$(date +%s.%N)
    "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.111 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ "$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error\|BENCH FAIL' "$log"; then
        printf 'pass  %-28s %6.1f s\n' "$name" "$seconds"
    else
        printf 'FAIL  %-28s %6.1f s  %s\n' "$name" "$seconds" "$log"
        echo fail >> "$out/failed"
    fi
done
if [ -s "$out/failed" ]; then
    rm -f "$out/failed"
    exit 1
fi
