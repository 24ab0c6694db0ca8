#!/usr/bin/env bash
# Project checks

set -u
cd "$(dirname "$0")/.."

jobs=${CHECK_JOBS:-8}
passed=0
failed=0
failures=()

# Run one check and count its outcome
check() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "-- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "-- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Reference model
check model python3 -m pytest -q tests/test_model.py

# Sine table of the RTL from the reference model
check sine-table make sine-table-check

# Testbench on the RTL at each level, with coverage and mutants at the top
check bench-top signoff run signoff/cpg_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" \
    --out build/signoff/cpg_top.bench
check bench-tile signoff run signoff/cpg_tile.toml --only lock,design,bench -j "$jobs" \
    --out build/signoff/cpg_tile.bench

# Four-state run of the top's RTL from reset
check reset-x make reset-x

# First transfer at each port after each reset
check reset-first-transfer make reset-first-transfer

# Flow at full size
check synthesis make synth
check placement make place
check registers make tile-check-registers
check floorplan make check
check utilization make utilization
check pictures make report

# Clock trees, routing, GDS and the tile's views
check routing make route gds views
check clock-trees make check-trees
check registers-final make tile-check-registers-final
check register-check-test make register-check-test
check routed-layout python3 tests/check_route.py
check scan-shift make scan-check

# Constraints on the placed layouts
check early-tile signoff run signoff/cpg_tile.toml --early build/cpg_tile/place/placed.def -j "$jobs"
check early-top signoff run signoff/cpg_top.toml --early build/cpg_top/place/placed.def -j "$jobs"

# Placed and routed netlists against the RTL
check equivalence-placed make equiv-place
check equivalence-routed make equiv-final

# Flat timing of the top with the tiles' netlists and parasitics
check flat-timing make flat-timing

# Hand-off views and their stand-alone constraints, each check also seen to
# fail on a broken copy
check handoff-sdc make sdc sdc-check
check handoff-sdc-fails bash tests/handoff/check_sdc_fails.sh build/handoff_tests/sdc
check handoff make handoff handoff-check
check handoff-fails bash tests/handoff/check_views_fails.sh build/handoff build/handoff_tests/views

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
