#!/usr/bin/env bash
# Hand-off check on a broken copy

set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
    echo "usage: $0 HANDOFF_FOLDER WORK_FOLDER [FILE_TO_REMOVE]" >&2
    exit 2
fi
handoff=$1
work=$2
removed=${3:-cpg_tile/cpg_tile_fast.lib}

# Copy the hand-off by links and remove one file
# Hard links keep the copy cheap, and removing one leaves the original whole.
copy=$work/handoff
rm -rf "$copy"
mkdir -p "$work"
cp -al "$handoff" "$copy" || exit 2
if [ ! -f "$copy/$removed" ]; then
    echo "check_views_fails: $removed is not in $handoff" >&2
    exit 2
fi
rm "$copy/$removed"
echo "check_views_fails: $removed removed from the copy in $copy"

# Run the check, which must fail
if make --no-print-directory handoff-check HANDOFF="$copy" HANDOFF_LOGS="$work/logs"; then
    echo "check_views_fails: the check passed without $removed: FAIL"
    exit 1
fi
echo "check_views_fails: the check failed without $removed, as it must: pass"
