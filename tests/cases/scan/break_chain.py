#!/usr/bin/env python3
"""usage: tests/cases/scan/break_chain.py NETLIST OUT CASE --models FILE... [--chain N]

Writes a copy of NETLIST with one deliberate stitching fault, made by reconnecting the SI pin of the
scan flop in the middle of chain N (7 by default):
  skip        to the net that feeds the SI pin of the flop before it, which leaves that flop on no chain
  cross       to the net that feeds the SI pin of the middle flop of the next chain
  functional  to the net on its own D pin, for the flop nearest the middle whose D comes from logic
"""

import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scan"))
import scan_chains  # noqa: E402


def reconnect(text, instance, pin, net):
    statement = re.compile(r"\s" + re.escape(instance) + r"(\s*\()(.*?)(\)\s*;)", re.S)
    match = statement.search(text)
    if not match:
        raise SystemExit(f"instance {instance} not found")
    body, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", match.group(2))
    if count != 1:
        raise SystemExit(f"instance {instance} has {count} {pin} pins")
    return text[:match.start(2)] + body + text[match.end(2):]


def logic_fed(netlist, flop):
    drivers = netlist.drivers.get(netlist.instances[flop][1].get("D"), [])
    if len(drivers) != 1:
        return False
    name, cell, pin = drivers[0]
    return not (scan_chains.INVERTING.match(cell) or scan_chains.BUFFERING.match(cell) or name in netlist.scan_flop_set)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("case", choices=["skip", "cross", "functional"])
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=7)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    netlist = scan_chains.Netlist(scan_chains.UNCONNECTED.sub("", text), scan_chains.read_outputs(args.models))
    traces = netlist.trace_all()
    flops = traces[args.chain][1]
    if traces[args.chain][3] or len(flops) < 4:
        raise SystemExit(f"chain {args.chain} does not trace cleanly in {args.netlist}")
    index = len(flops) // 2
    if args.case == "functional":
        # a D net behind a buffer or inverter from another flop would join the trace to that flop's chain
        order = sorted(range(len(flops)), key=lambda position: abs(position - index))
        index = next((position for position in order if logic_fed(netlist, flops[position])), None)
        if index is None:
            raise SystemExit(f"no flop of chain {args.chain} takes its D from logic")
    middle = flops[index]
    pins = netlist.instances[middle][1]

    if args.case == "skip":
        net = netlist.instances[flops[index - 1]][1]["SI"]
    elif args.case == "cross":
        other = traces[(args.chain + 1) % netlist.chains][1]
        net = netlist.instances[other[len(other) // 2]][1]["SI"]
    else:
        net = pins["D"]

    print(f"{args.case}: SI of {middle} (chain {args.chain}, flop {index + 1} of {len(flops)}) "
          f"moved from {pins['SI']} to {net}")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(reconnect(text, middle, "SI", net))


if __name__ == "__main__":
    sys.exit(main())
