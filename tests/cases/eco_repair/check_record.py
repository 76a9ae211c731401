#!/usr/bin/env python3
"""usage: tests/cases/eco_repair/check_record.py metal|normal RECORD

The record of an ECO run that had misses to repair must show spares taken (metal-only) or cells added or
resized (normal), nets rerouted, no miss left and no router or antenna violation. Exit status 1 otherwise,
or if a line that the check needs is missing or can't be read.
"""
import re
import sys


def count_section(lines, title):
    """Entries under every 'title (N):' heading, one for each round, or None if the heading is absent."""
    total = None
    for index, line in enumerate(lines):
        match = re.fullmatch(re.escape(title) + r" \((\d+)\):", line)
        if match:
            entries = [entry for entry in lines[index + 1:index + 1 + int(match.group(1))] if entry.startswith("  ")]
            if len(entries) != int(match.group(1)):
                raise ValueError(f"'{title}' announces {match.group(1)} entries and lists {len(entries)}")
            total = (total or 0) + len(entries)
    return total


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("metal", "normal"):
        sys.exit(__doc__.splitlines()[0])
    mode, path = sys.argv[1:]
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        print(f"FAIL record: {error}")
        return 1

    failures = []
    heads = {line.split(":", 1)[0]: line for line in lines if re.match(r"(mode|before|after|misses): ", line)}
    for head in ("mode", "before", "after", "misses"):
        if head not in heads:
            failures.append(f"record: no '{head}:' line")
    expected = "metal-only" if mode == "metal" else "cells added"
    if "mode" in heads and expected not in heads["mode"]:
        failures.append(f"mode: {heads['mode']!r}, not {expected}")
    if "misses" in heads and re.fullmatch(r"misses: 0 hold, 0 setup", heads["misses"]):
        failures.append("misses: the run had nothing to repair")
    if any(line.startswith("nothing to fix") for line in lines):
        failures.append("changes: nothing to fix, so no cell changed and no net was rerouted")

    try:
        if mode == "metal":
            spares = count_section(lines, "spares taken")
            if not spares:
                failures.append("changes: no spare taken")
        else:
            changes = [line for line in lines if line.startswith("cells added ")]
            match = re.fullmatch(r"cells added (\d+), resized (\d+), moved \d+, removed \d+", changes[0]) if changes else None
            if not match:
                failures.append("changes: no 'cells added N, resized N, moved N, removed N' line")
            elif int(match.group(1)) + int(match.group(2)) == 0:
                failures.append("changes: no cell added or resized")
        rerouted = count_section(lines, "nets rerouted")
        if not rerouted:
            failures.append("changes: no net rerouted")
    except ValueError as error:
        failures.append(f"record: {error}")

    violations = [re.fullmatch(r"router violations (\d+), antenna violations (\d+)", line) for line in lines]
    violations = [match for match in violations if match]
    if len(violations) != 1:
        failures.append("record: no single 'router violations N, antenna violations N' line")
    elif violations[0].groups() != ("0", "0"):
        failures.append(f"violations: {violations[0].group(0)}")

    for title in ("not repaired:", "still missing:"):
        if title in lines:
            failures.append(f"misses: the record has '{title}'")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    changed = f"{spares} spares taken" if mode == "metal" else f"{int(match.group(1))} cells added, {int(match.group(2))} resized"
    print(f"PASS: {path} shows {changed}, {rerouted} nets rerouted, no miss left and no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
