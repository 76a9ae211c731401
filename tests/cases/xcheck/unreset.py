#!/usr/bin/env python3
"""usage: tests/cases/xcheck/unreset.py CASE OUT_DIR RTL...

Copies the RTL files into OUT_DIR with one register's reset taken out, and prints the copied paths in
the given order. The register then keeps its unknown start value through reset.
  opr_valid    the operand valid output, unknown from the first reset edge on
  issue_entry  the valid bits of the issue buffer, which reach iss_ready only once reset ends
"""

import pathlib
import sys

CASES = {
    "opr_valid": ("opr_valid <= rst_n & ~rst_q & (", "opr_valid <= ("),
    "issue_entry": ("    if (rst_q) begin\n      entry_valid <= 2'b00;", "    if (1'b0) begin\n      entry_valid <= 2'b00;"),
}

case, out_dir, names = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
if case not in CASES:
    sys.exit(f"unknown case {case}, expected one of {' '.join(CASES)}")
original, changed = CASES[case]
out_dir.mkdir(parents=True, exist_ok=True)
found = 0
copies = []
for name in names:
    text = pathlib.Path(name).read_text()
    found += text.count(original)
    copy = out_dir / pathlib.Path(name).name
    copy.write_text(text.replace(original, changed))
    copies.append(str(copy))

if found != 1:
    sys.exit(f"case {case}: expected its reset exactly once in the RTL, found it {found} times")
print("\n".join(copies))
