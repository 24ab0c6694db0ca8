#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: tests/scan/scan_shift.sh cpg_tile|cpg_top}
threads=${THREADS:-8}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=${FLOW_BUILD:-build}
out=${SCAN_OUT:-$build/$level/scan}

# Take the final netlist once it is newer than the stitching, else the placed one
netlist_of() {
    if [ "$build/$1/final/final.v" -nt "$build/$1/stitch/stitch.log" ]; then
        echo "$build/$1/final/final.v"
    else
        echo "$build/$1/place/placed.v"
    fi
}

# Read the chain lengths that stitching reported, one line a chain
chain_lengths() {
    local log=$build/$1/stitch/stitch.log
    if [ ! -f "$log" ]; then
        echo "scan: no stitching log $log" >&2
        return 1
    fi
    sed -n 's/^scan: chain \([0-9]*\) on \([a-z_]*\), \([0-9]*\) flops.*/\1 \3/p' "$log"
}

case $level in
    cpg_tile)
        netlist=${SCAN_NETLIST:-$(netlist_of cpg_tile)}
        netlists=("$netlist")
        bench=scan_tile_tb
        chains=8
        lengths=$(chain_lengths cpg_tile)
        ;;
    cpg_top)
        netlist=${SCAN_NETLIST:-$(netlist_of cpg_top)}
        tile_netlist=${SCAN_TILE_NETLIST:-$(netlist_of cpg_tile)}
        netlists=("$netlist" "$tile_netlist")
        bench=scan_top_tb
        chains=40
        # Tile t carries top chains 8 + 8t to 15 + 8t
        top_lengths=$(chain_lengths cpg_top)
        tile_lengths=$(chain_lengths cpg_tile)
        lengths=$(echo "$top_lengths"
            for tile in 0 1 2 3; do
                echo "$tile_lengths" | awk -v base=$((8 + 8 * tile)) '{print $1 + base, $2}'
            done)
        ;;
    *)
        echo "scan: unknown level $level" >&2
        exit 1
        ;;
esac

for file in "${netlists[@]}"; do
    if [ ! -f "$file" ]; then
        echo "scan: no netlist $file" >&2
        exit 1
    fi
    echo "scan: $level netlist $file"
done

# Check that every chain has a reported length
count=$(echo "$lengths" | awk 'NF == 2' | wc -l)
if [ "$count" -ne "$chains" ]; then
    echo "scan: stitching reports $count chains of $level, $chains expected" >&2
    exit 1
fi
longest=$(echo "$lengths" | awk 'BEGIN {m = 0} $2 > m {m = $2} END {print m}')
cycles=$((2 * longest + 64))
plusargs=$(echo "$lengths" | awk '{printf "+chain%d=%d ", $1, $2}')
echo "scan: $chains chains, longest $longest flops, $cycles shift cycles"

mkdir -p "$out"

# Write cell models from the Liberty functions, and empty SRAMs
echo "scan: cell models from the kit's Liberty, in $out/cells.v"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"
yosys -q -p "read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib; \
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
    write_verilog -noattr -blackboxes $out/macros.v"

# Build the bench
# Compile the model without optimization, because it runs for only a thousand cycles.
echo "scan: building $bench, log in $out/build.log"
start=$SECONDS
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --x-initial unique --top-module "$bench" -GCYCLES=$cycles -Mdir "$out/obj" -o scan_sim \
        tests/cells/sg13g2_slgcp_1.v "$out/cells.v" "$out/macros.v" \
        tests/scan/scan_chain_check.v tests/scan/scan_summary.v tests/scan/$bench.v \
        "${netlists[@]}" > "$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "scan: build of $bench failed" >&2
    exit 1
fi
echo "scan: built in $((SECONDS - start)) s"

# Shift every chain from a random start state
echo "scan: shifting, log in $out/shift.log"
start=$SECONDS
status=0
"$out/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+7 $plusargs 2>&1 | tee "$out/shift.log" || status=$?
echo "scan: simulated in $((SECONDS - start)) s"
if [ "$status" -ne 0 ] || ! grep -q "^scan shift: $chains passed, 0 failed" "$out/shift.log"; then
    echo "scan: $level FAIL" >&2
    exit 1
fi
echo "scan: $level pass"
