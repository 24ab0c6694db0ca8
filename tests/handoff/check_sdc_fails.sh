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
mkdir -p "$work/$level"
cp "$sdc_out/$level/sdc/${level}_$mode.sdc" "$sdc_out/$level/sdc/${level}_${mode}_slack.txt" "$work/$level/"

# Misspell the port in its first command
sed -i "0,/get_ports {$port}/s//get_ports {$wrong}/" "$work/$level/${level}_$mode.sdc"
if ! grep -q "get_ports {$wrong}" "$work/$level/${level}_$mode.sdc"; then
    echo "sdc broken copy: $port is not in the copy, so nothing was changed: FAIL"
    exit 1
fi
echo "sdc broken copy: $port renamed $wrong once in $work/$level/${level}_$mode.sdc"

# Check the copy, which must fail on the unknown port
if make --no-print-directory sdc-check SDC_LEVELS=$level SDC_MODES=$mode \
    "SDC_CHECK_SDC=$work/%" "SDC_CHECK_SLACK=$work/%" "SDC_CHECK_LOGS=$work/%" > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "sdc broken copy: the check passed a port that does not exist: FAIL"
    exit 1
fi
cat "$work/check.log"
for corner in slow fast; do
    if ! grep -q "^sdc check: $level $mode $corner: .* nothing (get_ports $wrong.*: FAIL$" "$work/check.log"; then
        echo "sdc broken copy: the $corner check did not fail on $wrong: FAIL"
        exit 1
    fi
done
echo "sdc broken copy: the check failed on $wrong at both corners: pass"
