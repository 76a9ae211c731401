#!/usr/bin/env python3
"""usage: early_input.py VIEWS.sdc OUT.sdc PORT DELAY_PS

Copies handed-off constraints with the maximum input delay of PORT made DELAY_PS smaller, so that
the port reads that much more setup slack.
"""

import re
import sys


def main(source, target, port, delay):
    delay = float(delay)
    pattern = re.compile(r"^set_input_delay (-?[\d.]+) (.*-max .*\[get_ports \{" + re.escape(port) + r"\}\])$")
    lines = []
    changed = 0
    with open(source) as file:
        for line in file:
            match = pattern.match(line.rstrip("\n"))
            if match:
                line = f"set_input_delay {float(match.group(1)) - delay:.4f} {match.group(2)}\n"
                changed += 1
            lines.append(line)
    if changed != 1:
        sys.exit(f"early_input: {changed} maximum input delays of {port} in {source}, 1 expected")
    with open(target, "w") as file:
        file.writelines(lines)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
