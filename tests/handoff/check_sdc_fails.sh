#!/usr/bin/env bash
# Hand-off constraints check on a broken copy

set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-$(mktemp -d)}
sdc_out=${SDC_OUT:-build}
level=cpg_tile
mode=func
port=epoch_load
wrong=epoch_loadx

# Copy the tile's functional constraints and the level's slack
corners="slow typ fast"
mkdir -p "$work/$level"
cp "$sdc_out/$level/sdc/${level}_${mode}_slack.txt" "$work/$level/"
for corner in $corners; do
    cp "$sdc_out/$level/sdc/${level}_${mode}_$corner.sdc" "$work/$level/"
done

# Misspell the port in the first command of each corner's file
for corner in $corners; do
    copy="$work/$level/${level}_${mode}_$corner.sdc"
    sed -i "0,/get_ports {$port}/s//get_ports {$wrong}/" "$copy"
    if ! grep -q "get_ports {$wrong}" "$copy"; then
        echo "sdc broken copy: $port is not in $copy, so nothing was changed: FAIL"
        exit 1
    fi
    echo "sdc broken copy: $port renamed $wrong once in $copy"
done

# Check the copy, which must fail on the unknown port
if make --no-print-directory sdc-check SDC_LEVELS=$level SDC_MODES=$mode \
    "SDC_CHECK_SDC=$work/%" "SDC_CHECK_SLACK=$work/%" "SDC_CHECK_LOGS=$work/%" > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "sdc broken copy: the check passed a port that does not exist: FAIL"
    exit 1
fi
cat "$work/check.log"
for corner in $corners; do
    if ! grep -q "^sdc check: $level $mode $corner: .* nothing (get_ports $wrong.*: FAIL$" "$work/check.log"; then
        echo "sdc broken copy: the $corner check did not fail on $wrong: FAIL"
        exit 1
    fi
done
echo "sdc broken copy: the check failed on $wrong at every corner: pass"
