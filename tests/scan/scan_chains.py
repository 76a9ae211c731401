#!/usr/bin/env python3
"""usage: tests/scan/scan_chains.py NETLIST --models FILE... [--sim-netlist OUT] [--table OUT]

Traces every scan chain of NETLIST backwards from scan_out[i], through buffers and inverters and from
each scan flop's QN to the SI pin of the one before, until it reaches a scan_in port. Writes the table
that the scan shift testbench reads, and a copy of the netlist without the cells that have no
connections (fill and tap cells), which the simulation needs no model for.

Table lines: "chains N flops F off_chain O", then one line a chain: "CHAIN START LENGTH PARITY", where
START is the scan_in bit the chain begins at, PARITY is 1 if the chain inverts, and START, LENGTH and
PARITY are -1 where the trace breaks.
"""

import argparse
import pathlib
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
UNCONNECTED = re.compile(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
PORT_RANGE = re.compile(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(scan_in|scan_out)\s*;", re.M)

INVERTING = re.compile(r"^(INV|CKINV)")
BUFFERING = re.compile(r"^(BUF|HB|CKBUF)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression.strip("{}").split(",")]
    return [expression]


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        for match in MODULE.finditer(pathlib.Path(path).read_text()):
            outputs[match.group(1)] = set(OUTPUT.findall(match.group(2)))
    return outputs


class Netlist:
    def __init__(self, text, outputs):
        self.text = text
        self.instances = {}
        self.drivers = {}
        self.scan_flops = []
        missing = set()
        for match in STATEMENT.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS or not body.strip():
                continue
            pins = {pin: expression for pin, expression in PIN.findall(body)}
            self.instances[name] = (cell, pins)
            if cell not in outputs:
                missing.add(cell)
                continue
            for pin, expression in pins.items():
                if pin in outputs[cell]:
                    for net in net_names(expression):
                        self.drivers.setdefault(net, []).append((name, cell, pin))
            if "SI" in pins and "QN" in pins:
                self.scan_flops.append(name)
        if missing:
            raise SystemExit(f"no model for the cells {' '.join(sorted(missing))}")
        self.scan_flop_set = set(self.scan_flops)
        ranges = {port: (direction, int(high), int(low)) for direction, high, low, port in PORT_RANGE.findall(text)}
        if set(ranges) != {"scan_in", "scan_out"}:
            raise SystemExit("scan_in or scan_out is missing from the netlist's ports")
        self.chains = ranges["scan_out"][1] - ranges["scan_out"][2] + 1
        if ranges["scan_in"][1] - ranges["scan_in"][2] + 1 != self.chains:
            raise SystemExit("scan_in and scan_out differ in width")

    def trace(self, chain):
        """(start bit, flops from scan_in to scan_out, inversions, problem)"""
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            start = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if start:
                flops.reverse()
                return int(start.group(1)), flops, inversions, None
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                where = f"after {flops[-1]}" if flops else "at the output"
                return -1, flops, inversions, f"net {net} {where} has {len(drivers)} drivers"
            name, cell, pin = drivers[0]
            if name in seen:
                return -1, flops, inversions, f"loop through {name}"
            seen.add(name)
            pins = self.instances[name][1]
            if name in self.scan_flop_set and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins["SI"]
            elif INVERTING.match(cell) and "A" in pins:
                inversions += 1
                net = pins["A"]
            elif BUFFERING.match(cell) and "A" in pins:
                net = pins["A"]
            else:
                return -1, flops, inversions, f"net {net} is driven by {cell} {name}, not by a scan path"

    def trace_all(self):
        return [self.trace(chain) for chain in range(self.chains)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sim-netlist")
    parser.add_argument("--table")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    text = UNCONNECTED.sub("", text)
    if args.sim_netlist:
        pathlib.Path(args.sim_netlist).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.sim_netlist).write_text(text)

    netlist = Netlist(text, read_outputs(args.models))
    traces = netlist.trace_all()

    on_chain = {}
    for chain, (start, flops, inversions, problem) in enumerate(traces):
        for flop in flops:
            on_chain.setdefault(flop, []).append(chain)
    shared = [flop for flop, chains in on_chain.items() if len(chains) > 1]
    off_chain = [flop for flop in netlist.scan_flops if flop not in on_chain]

    lines = [f"chains {netlist.chains} flops {len(netlist.scan_flops)} off_chain {len(off_chain)}"]
    for chain, (start, flops, inversions, problem) in enumerate(traces):
        if problem:
            print(f"chain {chain}: broken, {problem}")
            lines.append(f"{chain} -1 -1 -1")
        else:
            print(f"chain {chain}: scan_in[{start}] to scan_out[{chain}], {len(flops)} flops, "
                  f"{inversions - len(flops)} inverters")
            lines.append(f"{chain} {start} {len(flops)} {inversions % 2}")
    print(f"scan flops: {len(netlist.scan_flops)}, {len(off_chain)} on no chain, {len(shared)} on more than one")
    for flop in off_chain[:10]:
        print(f"  on no chain: {flop}")
    for flop in shared[:10]:
        print(f"  on chains {on_chain[flop]}: {flop}")
    if shared:
        lines[0] = f"chains {netlist.chains} flops {len(netlist.scan_flops)} off_chain {len(off_chain) + len(shared)}"

    if args.table:
        pathlib.Path(args.table).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
