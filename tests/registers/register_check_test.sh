#!/usr/bin/env bash
# Register check test

set -u
cd "$(dirname "$0")/../.."

cases=$1
failed=0

# Run the check on one copy and hold its verdict to the expected one
expect() {
    local name=$1
    local verdict=$2
    local fault=$3
    local log=$cases/$name.log
    FLOW_LEVEL=cpg_tile FLOW_IN=$cases/$name.odb $PNR_RUN flow/cpg_tile/check_registers.tcl > "$log" 2>&1
    local status=$?
    local summary
    summary=$(grep '^register check: ' "$log")
    if [ -z "$summary" ]; then
        echo "register check test: $name: the check did not finish (exit $status), log in $log"
        failed=$((failed + 1))
        return
    fi
    echo "register check test: $name: $summary"
    if [ "$verdict" = pass ]; then
        if [ "$status" -eq 0 ] && [[ "$summary" == *", 0 failed" ]]; then
            return
        fi
    elif [ "$status" -ne 0 ] && [[ "$summary" == *", 1 failed" ]] && grep -q "^FAIL: .*$fault" "$log"; then
        grep '^FAIL: ' "$log"
        return
    fi
    echo "register check test: $name: expected $verdict${fault:+ with \"$fault\"}, log in $log"
    failed=$((failed + 1))
}

expect unchanged pass ""
expect moved fail "planned"
expect swapped fail "not north of bit"
expect renamed fail "bits found"

if [ "$failed" -gt 0 ]; then
    echo "register check test: $failed of 4 cases wrong"
    exit 1
fi
echo "register check test: all 4 cases as expected"
