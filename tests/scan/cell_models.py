#!/usr/bin/env python3
"""usage: tests/scan/cell_models.py NETLIST OUT.v --lib-dir DIR [--macro NAME]... [--clock-to-q PS]

Writes a Verilog model of every standard cell that NETLIST instantiates with connections,
taken from the typical-corner Liberty files of the kit: combinational outputs from their function,
flip-flops from their ff group, clock gates from a fixed latch template (their Liberty holds only a
state table). Cells instantiated without connections (fill, tap) and the named macros are skipped.
Exits 1 if a cell is not found or has a form that is not modelled.

The flip-flops update their state a short time after the clock edge, so that a new output can't reach
the next flop of a chain in the same time step, whatever order the clock tree's buffers are evaluated in.
"""

import argparse
import gzip
import pathlib
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\S)", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;$")


def used_cells(netlist, macros):
    text = pathlib.Path(netlist).read_text()
    cells = set()
    for match in INSTANCE.finditer(text):
        cell, first = match.group(1), match.group(3)
        if cell in ("module", "input", "output", "inout", "wire", "assign") or cell in macros:
            continue
        if first == ")":
            continue
        cells.add(cell)
    return cells


def flavour_of(cell):
    suffix = cell.rsplit("_", 1)[-1]
    if suffix not in FLAVOURS:
        raise SystemExit(f"cell {cell}: no known threshold flavour in its name")
    return FLAVOURS[suffix]


def read_liberty(path):
    return gzip.open(path, "rt").read() if str(path).endswith(".gz") else pathlib.Path(path).read_text()


def parse_cell(text):
    """Groups and simple attributes of one cell, nested as dictionaries."""
    root = {"attrs": {}, "groups": []}
    stack = [root]
    for line in text.splitlines():
        line = line.strip()
        if not line or line[0] == '"':
            continue
        if line.endswith("{"):
            match = GROUP.match(line)
            kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
            group = {"kind": kind, "name": name, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line.startswith("}"):
            stack.pop()
            if len(stack) == 1:
                break
        elif line.endswith(";"):
            match = ATTRIBUTE.match(line)
            if match:
                stack[-1]["attrs"][match.group(1)] = match.group(2).strip().strip('"')
    return root["groups"][0]


def find_cells(names, lib_dir):
    found = {}
    by_flavour = {}
    for name in names:
        by_flavour.setdefault(flavour_of(name), set()).add(name)
    for flavour, wanted in sorted(by_flavour.items()):
        for family in FAMILIES:
            for path in sorted(pathlib.Path(lib_dir).glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")):
                text = read_liberty(path)
                starts = list(CELL.finditer(text))
                for index, start in enumerate(starts):
                    name = start.group(1)
                    if name in wanted and name not in found:
                        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                        found[name] = parse_cell(text[start.start():end])
    return found


# liberty boolean expressions
def expression(source):
    tokens = re.findall(r"[A-Za-z_][\w$]*|[01]|[!'*&+|^()]", source)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"~{primary()}"
        elif token == "(":
            value = f"({either()})"
            if take() != ")":
                raise ValueError(source)
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(source)
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def factor():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def term():
        values = [factor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            values.append(factor())
        return " & ".join(values) if len(values) == 1 else "(" + " & ".join(values) + ")"

    def either():
        values = [term()]
        while peek() in ("+", "|"):
            take()
            values.append(term())
        return " | ".join(values)

    result = either()
    if position != len(tokens):
        raise ValueError(source)
    return result


def model(name, cell, clock_to_q):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    directions = {pin["name"]: pin["attrs"].get("direction") for pin in pins}
    ports = [pin["name"] for pin in pins if directions[pin["name"]] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in pins:
        if directions[pin["name"]] in ("input", "output"):
            lines.append(f"  {directions[pin['name']]} {pin['name']};")

    flops = [group for group in cell["groups"] if group["kind"] == "ff"]
    latches = [group for group in cell["groups"] if group["kind"] in ("latch", "ff_bank", "latch_bank")]
    if latches:
        raise SystemExit(f"cell {name}: latch or bank groups are not modelled")

    if "clock_gating_integrated_cell" in cell["attrs"]:
        if cell["attrs"]["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
            raise SystemExit(f"cell {name}: clock gate style {cell['attrs']['clock_gating_integrated_cell']} not modelled")
        role = {}
        for pin in pins:
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin["attrs"].get(attribute) == "true":
                    role[attribute] = pin["name"]
        if len(role) != 4:
            raise SystemExit(f"cell {name}: clock gate pins not all found")
        clock = role["clock_gate_clock_pin"]
        lines.append("  reg enabled;")
        lines.append(f"  always @(*) if (!{clock}) enabled = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & enabled;")
        lines.append("endmodule")
        return "\n".join(lines)

    for flop in flops:
        if "clear" in flop["attrs"] or "preset" in flop["attrs"]:
            raise SystemExit(f"cell {name}: flip-flops with clear or preset are not modelled")
        state, inverse = [part.strip() for part in flop["name"].split(",")]
        clocked_on = flop["attrs"]["clocked_on"].strip()
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        clock = clocked_on.lstrip("!").strip()
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock}) {state} <= #{clock_to_q} {expression(flop['attrs']['next_state'])};")

    for pin in pins:
        if directions[pin["name"]] != "output":
            continue
        function = pin["attrs"].get("function")
        if function is None:
            raise SystemExit(f"cell {name}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--clock-to-q", type=int, default=10, help="picoseconds")
    args = parser.parse_args()

    names = used_cells(args.netlist, set(args.macro))
    cells = find_cells(names, args.lib_dir)
    missing = sorted(names - set(cells))
    if missing:
        raise SystemExit(f"cells not found in the Liberty files: {' '.join(missing)}")

    text = ["// generated by tests/scan/cell_models.py from the kit's typical Liberty files", "`timescale 1ps / 1ps", ""]
    for name in sorted(cells):
        try:
            text.append(model(name, cells[name], args.clock_to_q))
        except ValueError as error:
            raise SystemExit(f"cell {name}: expression not understood: {error}")
        text.append("")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(text))
    print(f"cell models: {len(cells)} cells written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
