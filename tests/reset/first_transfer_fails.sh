#!/bin/bash
# First transfer bench on another grade's figure

set -u

# Arguments from make
if [ $# -lt 6 ]; then
    echo "usage: first_transfer_fails.sh LOG_FOLDER RTL_FOLDER FILE_LIST OFFSET PERIOD:EDGE PERIOD:EDGE..."
    exit 1
fi
out=$1
rtl=$2
list=$3
offset=$4
shift 4
grades=("$@")
cases=("rst_fabric_n alone" "rst_sample_n alone" "both resets")

# Take the simulator command from make
if [ -z "${SIMULATOR:-}" ]; then
    echo "first-transfer-fails: FAIL, SIMULATOR names no simulator command"
    exit 1
fi

status=0
runs=0

# Check that every grade has its figure
for grade in "${grades[@]}"; do
    if [ -z "${grade#*:}" ] || [ "${grade#*:}" = "$grade" ]; then
        echo "first-transfer-fails: FAIL, no m_axis figure for clk_sample period ${grade%%:*} ns"
        exit 1
    fi
done

# Run each period with every other grade's m_axis figure that differs from its own
for grade in "${grades[@]}"; do
    period=${grade%%:*}
    measured=${grade#*:}
    for other in "${grades[@]}"; do
        given=${other#*:}
        if [ "$given" = "$measured" ]; then
            continue
        fi
        runs=$((runs + 1))

        # Simulate with the other grade's figure
        log=$out/first_transfer_fails_${period}_${given}.log
        echo "first-transfer-fails: clk_sample period $period ns, m_axis expected on edge $given instead of $measured, log in $log"
        $SIMULATOR -f "$list" +incdir+"$rtl" "$rtl"/*.v --top first_transfer_tb --seed 1 \
            -GFABRIC_START="$offset" -GSAMPLE_PERIOD="$period" -GM_AXIS_EDGE="$given" > "$log" 2>&1
        result=$?

        # Check the exit status and the verdict
        as_expected=1
        if [ $result -eq 0 ]; then
            echo "first-transfer-fails: FAIL, the simulator ended without an error"
            as_expected=0
        fi
        if ! grep -Fq "reset-first: ${#cases[@]} figures differ from the specification" "$log"; then
            echo "first-transfer-fails: FAIL, no verdict of ${#cases[@]} differing figures in $log"
            as_expected=0
        fi

        # Find one m_axis failure for each case and no other
        for case_name in "${cases[@]}"; do
            line="reset-first: FAIL $case_name, m_axis: first word of the status answer taken on clk_fabric edge $measured, expected $given"
            if grep -Fxq "$line" "$log"; then
                echo "$line"
            else
                echo "first-transfer-fails: FAIL, missing the line: $line"
                as_expected=0
            fi
        done
        count=$(grep -c 'FAIL' "$log")
        if [ "$count" -ne ${#cases[@]} ]; then
            echo "first-transfer-fails: FAIL, $count FAIL lines in $log instead of ${#cases[@]}"
            grep 'FAIL' "$log"
            as_expected=0
        fi

        if [ $as_expected -eq 1 ]; then
            echo "first-transfer-fails: the bench failed as expected at $period ns"
        else
            status=1
        fi
    done
done

# Fail when no grade was run against another figure
if [ $runs -eq 0 ]; then
    echo "first-transfer-fails: FAIL, no two grades differ in the m_axis figure"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "first-transfer-fails: PASS, the bench failed on every other grade's figure"
else
    echo "first-transfer-fails: FAIL"
fi
exit $status
