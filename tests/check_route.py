#!/usr/bin/env python3
# Routed-layout check

import os
import re
import sys
from pathlib import Path

LEVELS = ["cpg_tile", "cpg_top"]
BUILD = os.environ.get("FLOW_BUILD", "build")
GRADE = os.environ.get("FLOW_GRADE", "")
SUFFIX = f"_{GRADE}" if GRADE else ""


def pending_keys():
    """Keys of the project's own rows in signoff/pending."""
    path = Path("signoff/pending")
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_level(level):
    """Router violations, antennas and slack figures of one routed level."""
    log = Path(f"{BUILD}/{level}/route/route.log")
    eco_log = Path(f"{BUILD}/{level}/eco/eco.log")
    summary = Path(f"{BUILD}/{level}/final/summary.txt")
    for path in (log, eco_log, summary):
        if not path.exists():
            raise RuntimeError(f"{level}: {path} is missing")
    pattern = r"detailed route: (\d+) violations, (\d+) antenna violations"
    found = re.findall(pattern, log.read_text())
    if not found:
        raise RuntimeError(f"{level}: no violation count in {log}")
    # Take the ECO's count where it routed again
    eco_text = eco_log.read_text()
    if re.search(r"^eco: nothing to repair", eco_text, re.M):
        print(f"{level}: the ECO stage passed the routed layout on unchanged")
    else:
        found = re.findall(pattern, eco_text)
        if not found:
            raise RuntimeError(f"{level}: {eco_log} holds neither a violation count nor 'nothing to repair'")
        print(f"{level}: the ECO stage routed again, its counts stand")
    figures = {"router_violations": int(found[-1][0]), "router_antennas": int(found[-1][1])}
    for line in summary.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


def main():
    keys = pending_keys()
    failures = 0
    for level in LEVELS:
        try:
            figures = read_level(level)
        except (RuntimeError, ValueError) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        misses = []
        for name in ("router_violations", "router_antennas", "antenna_violations"):
            if figures.get(name, 0) > 0:
                misses.append(f"{name} {figures[name]:g}")
        for name, value in figures.items():
            if name.endswith("_wns_ns") and value < 0:
                misses.append(f"{name} {value:.3f}")
        for name in ("slow_setup_wns_ns", "slow_hold_wns_ns", "fast_hold_wns_ns"):
            if name not in figures:
                misses.append(f"{name} missing")
        key = f"route-{level}{SUFFIX}"
        if not misses:
            print(f"pass {level}: no router violation, no antenna, no negative slack")
        elif key in keys:
            print(f"open {level}: {', '.join(misses)} (listed in signoff/pending as {key})")
        else:
            print(f"FAIL {level}: {', '.join(misses)}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
