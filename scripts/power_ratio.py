#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire"}

# OpenSTA's SAIF reader takes names of these characters only.
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\].]*$")
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
SAIF_BUS_BIT = re.compile(r"^(.*)\\\[(\d+)\\\]$")


class CheckError(Exception):
    pass


# NETLISTS
def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position] != symbol:
            raise CheckError(f"{path}: expected '{symbol}' before '{tokens[position]}' (token {position})")
        position += 1

    while position < len(tokens):
        expect("module")
        module = {"ranges": {}, "ports": [], "instances": []}
        modules[plain(tokens[position])] = module
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            position += 1
            if keyword in DECLARATIONS:
                bits = None
                if tokens[position] == "[":
                    bits = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = plain(tokens[position])
                    position += 1
                    if bits:
                        module["ranges"][name] = bits
                    if keyword != "wire":
                        module["ports"].append(name)
                    if tokens[position] == ";":
                        break
                    expect(",")
                expect(";")
            elif keyword == "assign":
                while tokens[position] != ";":
                    position += 1
                position += 1
            else:
                instance = {"cell": keyword, "name": plain(tokens[position]), "pins": []}
                position += 1
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = plain(tokens[position])
                    position += 1
                    expect("(")
                    start = position
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                    instance["pins"].append((pin, tokens[start:position - 1]))
                expect(")")
                expect(";")
                module["instances"].append(instance)
        position += 1
    return modules


# Bits on a pin, most significant first: (net, index), with index None for a scalar, or 0 or 1.
def connection_bits(expression, ranges):
    bits = []
    position = 0
    while position < len(expression):
        token = expression[position]
        position += 1
        if token in "{},":
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits.extend((number >> bit) & 1 for bit in range(int(width or 32) - 1, -1, -1))
            continue
        name = plain(token)
        if position < len(expression) and expression[position] == "[":
            high = int(expression[position + 1])
            if expression[position + 2] == ":":
                low = int(expression[position + 3])
                position += 5
            else:
                low = high
                position += 3
        elif name in ranges:
            high, low = ranges[name]
        else:
            bits.append((name, None))
            continue
        step = -1 if high >= low else 1
        bits.extend((name, index) for index in range(high, low + step, step))
    return bits


# CELL MODELS
def check_cells(args):
    defined = set()
    for model in args.models:
        for line in Path(model).read_text().splitlines():
            match = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", line)
            if match:
                defined.add(match.group(1))

    modules = {}
    for netlist in args.netlist:
        modules.update(read_netlist(netlist))
    if args.design not in modules or args.top not in modules:
        raise CheckError(f"the netlists must define {args.top} and {args.design}")
    lanes = [instance["name"] for instance in modules[args.top]["instances"] if instance["cell"] == args.design]
    if len(lanes) != 8:
        raise CheckError(f"{args.top} places {args.design} {len(lanes)} times, not 8")

    used = Counter(instance["cell"] for module in modules.values() for instance in module["instances"])
    missing = sorted(cell for cell in used if cell not in defined and cell not in modules)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(f"{cell} ({used[cell]})" for cell in missing))
    for name in (args.top, args.design):
        print(f"{name}: {len(modules[name]['instances'])} instances of "
              f"{len({instance['cell'] for instance in modules[name]['instances']})} kinds")
    print(f"{args.design} is placed as {' '.join(lanes)}, and every kind of cell has a simulation model")


# SAIF WINDOWS
# Verilator counts every bit that is high when a file opens as one toggle. The start file was
# opened and closed at the window's first time slot, so its counts are exactly those, and the two
# files have the same lines.
def read_raw_saif(window_path, start_path):
    scopes = {}
    stack = []
    header = []
    duration = None
    removed = 0
    with open(window_path) as window, open(start_path) as start:
        for number, (line, start_line) in enumerate(zip(window, start), 1):
            line = line.strip()
            start_line = start_line.strip()
            net = SAIF_NET.match(line)
            if net and stack and stack[-1] == "NET":
                start_net = SAIF_NET.match(start_line)
                if not start_net or start_net.group(1) != net.group(1):
                    raise CheckError(f"{start_path} line {number} is not the start of {net.group(1)}")
                if int(start_net.group(7)) > 1 or start_net.group(3) != "0":
                    raise CheckError(f"{start_path} line {number} is not a start value")
                if net.group(4) != "0" or net.group(5) != "0" or net.group(6) != "0":
                    raise CheckError(f"{window_path} line {number} holds Z or X time")
                count = int(net.group(7)) - int(start_net.group(7))
                if count < 0:
                    raise CheckError(f"{window_path} line {number} has fewer toggles than its start value")
                removed += int(start_net.group(7))
                bus = SAIF_BUS_BIT.match(net.group(1))
                key = (bus.group(1), int(bus.group(2))) if bus else (net.group(1), None)
                scope = tuple(item for item in stack if item != "NET")
                scopes.setdefault(scope, {})[key] = (int(net.group(2)), int(net.group(3)), count)
                continue

            if line.startswith("(DURATION "):
                if start_line != "(DURATION 0)":
                    raise CheckError(f"{start_path} line {number} is not a start file")
                duration = int(line.split()[1].rstrip(")"))
            elif line != start_line:
                raise CheckError(f"{window_path} and {start_path} differ at line {number}")
            if line.startswith("(INSTANCE "):
                stack.append(line.split()[1])
            elif line == "(NET":
                stack.append("NET")
            elif stack and stack[-1] == "NET" and line != ")":
                raise CheckError(f"{window_path} line {number} cannot be read: {line}")
            elif line == ")":
                if stack:
                    stack.pop()
            elif not stack and line.startswith("(") and line != "(SAIFILE" and not line.startswith("(DURATION"):
                header.append(line)
        if window.readline() or start.readline():
            raise CheckError(f"{window_path} and {start_path} differ in length")
    if not duration:
        raise CheckError(f"{window_path} holds no duration")
    return header, duration, scopes, removed


# Verilator records nets. Each cell pin takes the activity of its net, which is exact in a
# zero-delay simulation, and is written under its instance, where OpenSTA looks for it.
def write_pin_saif(args):
    header, duration, scopes, removed = read_raw_saif(args.window, args.start)
    modules = {}
    for netlist in args.netlist:
        modules.update(read_netlist(netlist))
    scope = tuple(args.scope.split("/"))
    if scope not in scopes:
        raise CheckError(f"{args.window} holds no scope {args.scope}")
    written = 0
    constants = 0
    lost = Counter()

    def saif_name(name, index=None):
        if not SAIF_NAME.match(name):
            raise CheckError(f"OpenSTA cannot read the name {name}")
        return name if index is None else f"{name}\\[{index}\\]"

    def entry(depth, name, activity):
        low, high, toggles = activity
        return f"{' ' * depth}({name} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"

    # Verilator writes a net of one bit without its index.
    def net_activity(nets, bit, ranges):
        name, index = bit
        if bit not in nets and index is not None and ranges.get(name) == (index, index):
            bit = (name, None)
        return nets.get(bit)

    def write_module(out, module_name, path):
        nonlocal written, constants
        module = modules[module_name]
        nets = scopes.get(path, {})
        depth = len(path)
        for instance in module["instances"]:
            if instance["cell"] in modules:
                out.write(f"{' ' * depth}(INSTANCE {saif_name(instance['name'])}\n")
                write_module(out, instance["cell"], path + (instance["name"],))
                out.write(f"{' ' * depth})\n")
                continue
            lines = []
            for pin, expression in instance["pins"]:
                bits = connection_bits(expression, module["ranges"])
                for offset, bit in enumerate(bits):
                    name = saif_name(pin, len(bits) - 1 - offset if len(bits) > 1 else None)
                    if bit in (0, 1):
                        activity = (0, duration, 0) if bit else (duration, 0, 0)
                        constants += 1
                    else:
                        activity = net_activity(nets, bit, module["ranges"])
                    if activity is None:
                        lost[module_name] += 1
                    else:
                        lines.append(entry(depth + 2, name, activity))
            if lines:
                out.write(f"{' ' * depth}(INSTANCE {saif_name(instance['name'])}\n{' ' * depth} (NET\n")
                out.writelines(lines)
                out.write(f"{' ' * depth} )\n{' ' * depth})\n")
                written += len(lines)

    top = modules[args.top]
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        out.writelines(line + "\n" for line in header)
        out.write(f"(DURATION {duration})\n")
        for depth, name in enumerate(scope):
            out.write(f"{' ' * depth}(INSTANCE {saif_name(name)}\n")
        out.write(f"{' ' * len(scope)}(NET\n")
        for port in top["ports"]:
            for bit in connection_bits([port], top["ranges"]):
                activity = net_activity(scopes[scope], bit, top["ranges"])
                if activity is None:
                    lost["top ports"] += 1
                else:
                    out.write(entry(len(scope) + 1, saif_name(*bit), activity))
        out.write(f"{' ' * len(scope)})\n")
        write_module(out, args.top, scope)
        for depth in range(len(scope) - 1, -1, -1):
            out.write(f"{' ' * depth})\n")
        out.write(")\n")

    nets = sum(len(nets) for nets in scopes.values())
    print(f"{Path(args.out).name}: {nets} net bits over {duration} time units, {removed} start values taken off, "
          f"{written} pins written ({constants} on constants)")
    if lost:
        print(f"{Path(args.out).name}: pins whose net is not in the file: "
              + ", ".join(f"{count} in {name}" for name, count in sorted(lost.items())))


# RATIO
def power_figures(prefix):
    report = json.loads(Path(f"{prefix}.json").read_text())
    total = report["Total"]["total"]
    macro = report["Macro"]["total"]
    cells = total - macro
    # OpenSTA sums each group and the total in single precision over some 400,000 instances, so
    # they agree to about 0.1%.
    groups = sum(report[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"))
    if total <= 0 or abs(groups - total) > 5e-3 * total:
        raise CheckError(f"{prefix}.json: the groups add up to {groups:.6e} W, the total is {total:.6e} W")

    pins = None
    for line in Path(f"{prefix}_pins.txt").read_text().splitlines():
        match = re.match(r"^unannotated\s+(\d+)$", line)
        if match:
            pins = int(match.group(1))
    if not pins:
        raise CheckError(f"{prefix}_pins.txt gives no pin count")
    listing = Path(f"{prefix}_unannotated.txt").read_text().splitlines()
    if "Unannotated pins:" not in listing:
        raise CheckError(f"{prefix}_unannotated.txt holds no list of unannotated pins")
    unannotated = len(listing) - listing.index("Unannotated pins:") - 1
    return {"cells": cells, "macro": macro, "total": total, "pins": pins, "unannotated": unannotated}


def report_ratio(args):
    busy = power_figures(args.busy)
    idle = power_figures(args.idle)
    if args.not_signoff:
        print("NOTE: not the sign-off figure (netlists other than 6_final.v, no parasitics, or RTL activity)")

    coverage_ok = True
    for name, window in (("busy", busy), ("idle", idle)):
        annotated = window["pins"] - window["unannotated"]
        percent = 100.0 * annotated / window["pins"]
        verdict = "PASS" if percent >= args.coverage_min else "FAIL"
        print(f"FIGURE {name}_annotated_pin_pct {percent:.2f} ({annotated} of {window['pins']} pins, "
              f"limit {args.coverage_min:g}) {verdict}")
        coverage_ok &= verdict == "PASS"
    for name, window in (("busy", busy), ("idle", idle)):
        print(f"FIGURE {name}_cell_power_mw {1e3 * window['cells']:.3f}")
        print(f"FIGURE {name}_macro_power_mw {1e3 * window['macro']:.3f} (estimate, placeholder fakeram Liberty)")
    if not coverage_ok:
        print(f"FAIL: annotation coverage below {args.coverage_min:g}%, the activity does not fit this netlist")
        return 2
    if busy["cells"] <= 0:
        print("FAIL: no standard-cell power in the busy window")
        return 2

    ratio = 100.0 * idle["cells"] / busy["cells"]
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"FIGURE idle_power_ratio_pct {ratio:.2f} (limit {args.limit:g}) {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--netlist", nargs="+", required=True)
    cells.add_argument("--models", nargs="+", required=True)
    cells.add_argument("--top", required=True)
    cells.add_argument("--design", required=True)

    saif = commands.add_parser("saif")
    saif.add_argument("--window", required=True)
    saif.add_argument("--start", required=True)
    saif.add_argument("--netlist", nargs="+", required=True)
    saif.add_argument("--top", required=True)
    saif.add_argument("--scope", required=True)
    saif.add_argument("--out", required=True)

    report = commands.add_parser("report")
    report.add_argument("--busy", required=True)
    report.add_argument("--idle", required=True)
    report.add_argument("--limit", type=float, required=True)
    report.add_argument("--coverage-min", type=float, required=True)
    report.add_argument("--not-signoff", action="store_true")

    args = parser.parse_args()
    try:
        if args.command == "cells":
            check_cells(args)
        elif args.command == "saif":
            write_pin_saif(args)
        else:
            return report_ratio(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
