#!/usr/bin/env python3
"""usage: slow_arc.py MODEL.lib OUT.lib PIN DELAY_PS

Copies a timing model with the late clock-to-output arc of PIN (the rising_edge group without an
sdf_cond) made DELAY_PS slower in every entry of its cell_rise and cell_fall tables.
"""

import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("slow_arc: unbalanced braces")


def shifted(values, delay):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda match: f"{float(match.group(0)) + delay:g}", values)


def main(source, target, pin, delay):
    delay = float(delay)
    with open(source) as file:
        text = file.read()
    match = re.search(rf'^\s*pin\("{re.escape(pin)}"\)\s*\{{', text, re.M)
    if not match:
        raise SystemExit(f"slow_arc: no pin {pin} in {source}")
    pin_start, pin_end = match.start(), block_end(text, match.start())
    body = text[pin_start:pin_end]

    arcs = []
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        end = block_end(body, timing.start())
        group = body[timing.start():end]
        if re.search(r"timing_type\s*:\s*rising_edge\s*;", group) and "sdf_cond" not in group:
            arcs.append((timing.start(), end))
    if len(arcs) != 1:
        raise SystemExit(f"slow_arc: {len(arcs)} late clock-to-output arcs on {pin}, 1 expected")

    start, end = arcs[0]
    group = body[start:end]
    changed, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*?)(\);)",
                             lambda table: table.group(1) + shifted(table.group(2), delay) + table.group(3), group)
    if count != 2:
        raise SystemExit(f"slow_arc: {count} delay tables in the arc of {pin}, 2 expected")
    body = body[:start] + changed + body[end:]
    with open(target, "w") as file:
        file.write(text[:pin_start] + body + text[pin_end:])
    print(f"slow_arc: clk to {pin} late arc {delay:+g} ps in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__.strip())
        sys.exit(2)
    main(*sys.argv[1:])
