#!/usr/bin/env bash
# Size check of a build

set -uo pipefail
cd "$(dirname "$0")/../.."

defines=${1?usage: tests/size/check_size.sh DEFINES TILE_NETLIST BENCH_LIST OUT}
netlist=${2:?usage: tests/size/check_size.sh DEFINES TILE_NETLIST BENCH_LIST OUT}
list=${3:?usage: tests/size/check_size.sh DEFINES TILE_NETLIST BENCH_LIST OUT}
out=${4:?usage: tests/size/check_size.sh DEFINES TILE_NETLIST BENCH_LIST OUT}
simulator=${SIMULATOR:?SIMULATOR must name the simulator command}
failed=0
mkdir -p "$out"

fail() {
    echo "size: FAIL: $*"
    failed=1
}

# Take the expected size from the model, which reads the defines and the header
model_arguments=()
for define in $defines; do
    model_arguments+=(--define "$define")
done
model=$(python3 model/cpg_model.py size "${model_arguments[@]}" 2> "$out/model.log")
if ! [[ $model =~ ^model\ size:\ ([0-9]+)\ pairs,\ truth\ records\ of\ ([0-9]+)\ words$ ]]; then
    echo "size: FAIL: the model gave no size (log in $out/model.log)"
    exit 1
fi
pairs=${BASH_REMATCH[1]}
words=${BASH_REMATCH[2]}
echo "size: defines '${defines}', the model expects $pairs pairs and truth records of $words words"

# Compare the bench list with the locked one: only the defines may be added
expected=$(for define in $defines; do echo "+define+$define"; done)
added=$(diff tb/cpg_top_tb.f "$list" | sed -n 's/^> //p')
removed=$(diff tb/cpg_top_tb.f "$list" | sed -n 's/^< //p')
if [ -n "$removed" ] || [ "$added" != "$expected" ]; then
    fail "$list differs from tb/cpg_top_tb.f in more than the defines '${defines}'"
else
    echo "size: $list differs from tb/cpg_top_tb.f only in the defines '${defines}'"
fi

# Count the pairs of the synthesized tile
if [ ! -f "$netlist" ]; then
    echo "size: FAIL: no netlist $netlist"
    exit 1
fi
tile_pairs=$(grep -o 'g_pair\[[0-9]*\]\.u_pair\.' "$netlist" | sort -u | wc -l)
echo "size: $netlist holds $tile_pairs pairs a tile, $((4 * tile_pairs)) in all"
if [ $((4 * tile_pairs)) -ne "$pairs" ]; then
    fail "the synthesized tile holds $tile_pairs pairs, and $pairs pairs need $((pairs / 4))"
fi

# Elaborate the bench with its list and print its own sizing
$simulator -f "$list" tests/bench/bench_size.sv --top cpg_top_tb --top bench_size --seed 1 > "$out/bench.log" 2>&1
bench=$(grep '^bench size: ' "$out/bench.log")
if ! [[ $bench =~ ^bench\ size:\ ([0-9]+)\ pairs,\ truth\ records\ of\ ([0-9]+)\ words$ ]]; then
    echo "size: FAIL: the bench gave no size (log in $out/bench.log)"
    exit 1
fi
echo "size: the bench from $list reports ${BASH_REMATCH[1]} pairs and truth records of ${BASH_REMATCH[2]} words"
if [ "${BASH_REMATCH[1]}" -ne "$pairs" ] || [ "${BASH_REMATCH[2]}" -ne "$words" ]; then
    fail "the bench's size differs from the model's"
fi

if [ "$failed" -ne 0 ]; then
    echo "size check: FAIL"
    exit 1
fi
echo "size check: pass"
