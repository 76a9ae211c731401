#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
MACRO_LIBS = [f"{LIB_DIR}/fakeram_256x128.lib"]
VT_TAGS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# cells without logic (taps, fill, decaps) have no Liberty view
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def libraries(flavours):
    names = []
    for flavour in sorted(flavours):
        vt = VT_TAGS[flavour]
        for entry in sorted(os.listdir(LIB_DIR)):
            if re.match(rf"asap7sc7p5t_[A-Z]+_{vt}_SS_nldm_\d+\.lib(\.gz)?$", entry):
                names.append(f"{LIB_DIR}/{entry}")
    return names + MACRO_LIBS


def top_module(text, top):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"equiv: module {top} not found in the netlist")
    end = text.find("endmodule", start.start())
    return start.start(), end


def strip_netlist(text, top, ports):
    """Take output ports off the top module (they become wires) and drop cells without logic."""
    begin, end = top_module(text, top)
    body = text[begin:end]
    header_end = body.index(";") + 1
    header = body[:header_end]
    for port in ports:
        header = re.sub(rf"\s*,\s*\\?{port}\b(\s*\[[^\]]*\])?", "", header)
        header = re.sub(rf"\(\s*\\?{port}\b(\s*\[[^\]]*\])?\s*,", "(", header)
    rest = body[header_end:]
    for port in ports:
        rest, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?{port}\b)", r"\1wire\2", rest, flags=re.M)
        if count == 0:
            sys.exit(f"equiv: output {port} not declared in the netlist")
    dropped = 0
    lines = []
    skipping = False
    for line in rest.splitlines(keepends=True):
        if not skipping:
            match = re.match(r"^\s*(\S+)\s+\S+\s*\(", line)
            if match and PHYSICAL_CELLS.match(match.group(1)):
                skipping = True
                dropped += 1
        if skipping:
            if ";" in line:
                skipping = False
            continue
        lines.append(line)
    return text[:begin] + header + "".join(lines) + text[end:], dropped


def rename_registers(text, top, path):
    """Give each netlist register of the list the name of the RTL register that it holds."""
    pairs = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"equiv: {path}: a pair of registers expected, not '{line.strip()}'")
            pairs.append(words)
    begin, end = top_module(text, top)
    body = text[begin:end]
    for rtl, held in pairs:
        # an instance is named after its register, with synthesis's cell suffix
        pattern = re.compile(rf"^(\s*\w+\s+)\\{re.escape(held)}(\$\S*)?(\s+\()", re.M)
        found = pattern.findall(body)
        if len(found) != 1:
            sys.exit(f"equiv: register {held} of {path}: {len(found)} instances in the netlist, 1 expected")
        if re.search(rf"^\s*\w+\s+\\{re.escape(rtl)}(\$\S*)?\s+\(", body, re.M):
            sys.exit(f"equiv: register {rtl} of {path} is already in the netlist")
        body = pattern.sub(lambda match: f"{match.group(1)}\\{rtl}{match.group(2) or ''}{match.group(3)}", body)
    return text[:begin] + body + text[end:], pairs


def plain_register_names(text, top, label):
    """Drop synthesis's cell suffix ($_DFF_P_ and the like) from the instance names of registers."""
    begin, end = top_module(text, top)
    body = text[begin:end]
    body, count = re.subn(r"^(\s*\w+\s+\\?[^\s$(]+)\$_[A-Z0-9_]+_(\s+\()", r"\1\2", body, flags=re.M)
    names = re.findall(r"^\s*\w+\s+(\S+)\s*\(", body, re.M)
    seen = set()
    for name in names:
        if name in seen:
            sys.exit(f"equiv: {label}: two instances named {name} once the register suffixes are dropped")
        seen.add(name)
    return text[:begin] + body + text[end:], count


def vt_flavours(text):
    # the RTL instantiates RVT clock gates, which repair may have resized away from the netlist
    found = set(re.findall(r"^\s*\w+_ASAP7_75t_(SL|L|R)\s", text, re.M))
    return found | {"L", "R"}


def verdict(work, code, renamed):
    """Print the points where the designs differ, or why the proof ended without an answer."""
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        print(f"equiv: no report of the proof (exit {code}), see {work}/eqcheck.log")
        return
    if code == 1 and report.get("verdict") == "NOT-EQUIVALENT":
        failing = report.get("diagnosis", {}).get("failing") or report.get("comparison", {}).get("differences", [])
        held = {rtl: netlist for rtl, netlist in renamed}
        for point in failing:
            name = point.get("candidate") or point.get("golden", "")
            register = name.rpartition(":")[0] or name
            note = f" (netlist register {held[register]})" if register in held else ""
            print(f"equiv: not equivalent at {name}{note}")
        suspects = [f"{item.get('cell')} ({item.get('type')})" for item in report.get("diagnosis", {}).get("suspects", [])]
        if suspects:
            print(f"equiv: suspect cells {', '.join(suspects[:4])}")
    elif code == 2:
        print(f"equiv: undecided (exit 2): {report.get('why', '')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", help="netlist of the same RTL, proved register by register in place of the RTL")
    parser.add_argument("--stages", help="stages folder of the synthesis run, as hints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--const", action="append", default=[], help="NAME=VALUE held during the proof")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--registers", help="pairs of an RTL register and the netlist register that holds it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--ref-tool", default="gatesyn")
    parser.add_argument("--tool", default="eqcheck")
    parser.add_argument("rtl", nargs="*")
    args = parser.parse_args()
    if bool(args.rtl) == bool(args.golden):
        parser.error("give either the RTL files or --golden")

    # eqcheck refuses paths through a symbolic link (build/ is one) and inputs in its working folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    with open(args.netlist) as handle:
        netlist = handle.read()
    stripped, dropped = strip_netlist(netlist, args.top, args.remove_port)
    renamed = []
    if args.registers:
        stripped, renamed = rename_registers(stripped, args.top, args.registers)
    if args.golden:
        stripped, _ = plain_register_names(stripped, args.top, args.netlist)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(stripped)
    flavours = vt_flavours(netlist)

    if args.golden:
        return against_netlist(args, work, inputs, stripped, dropped, renamed, flavours)
    libs = libraries(flavours)

    # reference
    reference = os.path.join(inputs, "ref.v")
    command = [args.ref_tool, "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(work, "ref.findings"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for param in args.param:
        command += ["-G", param]
    command += [os.path.realpath(path) for path in args.rtl]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equiv: the reference was not written, see {work}/ref.log")

    # an x of the RTL may take any value only where the reference holds one
    with open(os.path.join(work, "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}

    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")

    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.const))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{constants}}}",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    print(f"equiv: {args.netlist} against the RTL in {work}")
    if dropped:
        print(f"equiv: {dropped} cells without logic left out of the copy")
    if renamed:
        print(f"equiv: {len(renamed)} registers of the copy renamed after the RTL registers they hold ({args.registers})")
    if loose:
        print(f"equiv: golden_x dont_care, since the reference holds {', '.join(sorted(loose))}")
    return run_job(args, work, renamed)


def run_job(args, work, renamed):
    result = subprocess.run([args.tool, "--config", "job.yaml"], cwd=work)
    if result.returncode == 0:
        with open(os.path.join(work, "pass"), "w") as handle:
            handle.write(os.path.basename(args.netlist) + "\n")
    else:
        verdict(work, result.returncode, renamed)
        print(f"equiv: no pass (exit {result.returncode}), see {work}/eqcheck.log")
    return result.returncode


def against_netlist(args, work, inputs, stripped, dropped, renamed, flavours):
    """Prove the netlist against another netlist of the RTL, each register against its namesake."""
    with open(args.golden) as handle:
        golden = handle.read()
    reference, _ = strip_netlist(golden, args.top, args.remove_port)
    reference, _ = plain_register_names(reference, args.top, args.golden)
    with open(os.path.join(inputs, "ref.v"), "w") as handle:
        handle.write(reference)
    libs = libraries(flavours | vt_flavours(golden))

    # the control rule stays with the proof against the RTL: between the two netlists it ends without an
    # answer at the data pins of the collectors' registers behind their clock gate
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.const))
    job = [
        "input_paths:",
        "  - ['in/ref.v']",
        "  - ['in/net.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "registers: paired",
        "golden_x: free",
        "control_rule: off",
        f"clock: [{clocks}]",
        f"constants: {{{constants}}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    print(f"equiv: {args.netlist} against {args.golden}, register by register, in {work}")
    if dropped:
        print(f"equiv: {dropped} cells without logic left out of the copy")
    if renamed:
        print(f"equiv: {len(renamed)} registers of the copy renamed after the RTL registers they hold ({args.registers})")
    return run_job(args, work, renamed)


if __name__ == "__main__":
    sys.exit(main())
