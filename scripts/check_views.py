#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TCL = HERE / "check_views.tcl"
CORNER_TAGS = {"SS": "WC", "TT": "TC", "FF": "BC"}


class NotRun(Exception):
    pass


def tool(command, env, log, timeout):
    started = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, env=os.environ | env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, check=False)
    except FileNotFoundError as error:
        raise NotRun(f"{command[0]} is not installed: {error}")
    except subprocess.TimeoutExpired:
        raise NotRun(f"{command[0]} took longer than {timeout} s, see {log}")
    text = Path(log).read_text()
    print(f"check views: {Path(log).name} ran {time.time() - started:.0f} s")
    errors = [line for line in text.splitlines() if line.startswith(("ERROR", "[ERROR"))]
    if result.returncode != 0 or errors:
        raise NotRun(f"{command[0]} exited {result.returncode}: {(errors or ['no error line'])[0]} (see {log})")
    return text


def need(path, what):
    if not path or not Path(path).is_file():
        raise NotRun(f"{what} {path} is missing")
    return str(Path(path).resolve())


def port_bits(netlist, design):
    """Port bits of the design's module, from the flow's netlist."""
    text = Path(netlist).read_text()
    body = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise NotRun(f"{netlist} declares no module {design}")
    bits = set()
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body[1], re.M):
        if high:
            step = 1 if int(high) >= int(low) else -1
            bits.update(f"{name}[{index}]" for index in range(int(low), int(high) + step, step))
        else:
            bits.add(name)
    if not bits:
        raise NotRun(f"no ports found in module {design} of {netlist}")
    return bits


# LEF AGAINST GDS
def check_lef(args):
    import klayout.db

    lef = need(args.lef, "LEF")
    gds = need(args.gds, "GDS")
    netlist = need(args.netlist, "netlist")
    platform = [need(path, "platform LEF") for path in args.platform_lefs]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    layout = klayout.db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise NotRun(f"{gds} has {len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
    box = tops[0].dbbox()
    top = tops[0].name
    print(f"FIGURE gds_top_cell {top}")
    print(f"FIGURE gds_bbox_um {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")

    log = tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)],
               {"CHECK_STEP": "lef", "CHECK_LEF": lef, "CHECK_PLATFORM_LEFS": " ".join(platform)},
               out / "lef.log", args.timeout)
    macros = re.findall(r"^MACRO (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$", log, re.M)
    if not re.search(rf"^LEF READ {len(macros)} macros$", log, re.M):
        raise NotRun(f"the LEF session gave no closing line, see {out / 'lef.log'}")

    failures = []
    warnings = re.findall(r"^\[WARNING.*$", log, re.M)
    print(f"FIGURE lef_warnings {len(warnings)}")
    if warnings:
        failures.append(f"reading the LEF gave {len(warnings)} warnings, first: {warnings[0]}")
    if len(macros) != 1:
        failures.append(f"{lef} holds {len(macros)} macros, not one")
    for name, kind, x, y, width, height, obstructions in macros:
        x, y, width, height = (float(value) for value in (x, y, width, height))
        pins = set(re.findall(rf"^PIN {re.escape(name)} (\S+)$", log, re.M))
        print(f"FIGURE lef_macro {name} {kind}")
        print(f"FIGURE lef_size_um {width:.4f} {height:.4f}")
        print(f"FIGURE lef_pins {len(pins)}")
        print(f"FIGURE lef_obstructions {obstructions}")
        if name != top:
            failures.append(f"LEF macro {name} is not the GDS top cell {top}")
        if name != args.design:
            failures.append(f"LEF macro {name} is not {args.design}")
        if kind != "BLOCK":
            failures.append(f"LEF macro {name} is of class {kind}, not BLOCK")
        # One LEF database unit (1 nm) either way.
        for what, lef_value, gds_value in (("width", width, box.width()), ("height", height, box.height()),
                                           ("left edge", x, box.left), ("bottom edge", y, box.bottom)):
            if abs(lef_value - gds_value) > 0.001:
                failures.append(f"LEF {what} {lef_value:.4f} um is not the GDS's {gds_value:.4f} um")
        if int(obstructions) == 0:
            failures.append(f"LEF macro {name} has no obstructions")
        expected = port_bits(netlist, args.design)
        if pins != expected:
            missing = sorted(expected - pins)
            extra = sorted(pins - expected)
            failures.append(f"LEF pins differ from the netlist's {len(expected)} port bits: "
                            f"{len(missing)} missing (first {missing[:1]}), {len(extra)} extra (first {extra[:1]})")
    return failures


# LIBERTY AGAINST THE ROUTED NETLIST
def corner_libraries(flow_home, corner):
    """The platform's cell Liberty of a corner, for every Vt, from its own templates."""
    platform = Path(flow_home) / "platforms" / "asap7"
    config = re.sub(r"\\[ \t]*\n", " ", (platform / "config.mk").read_text())
    tag = CORNER_TAGS[corner]
    found = re.search(rf"^export\s+{tag}_NLDM_LIB_FILES_T\s*=(.*)$", config, re.M)
    if not found:
        raise NotRun(f"no {tag}_NLDM_LIB_FILES_T in {platform / 'config.mk'}")
    libraries = []
    for vt in ("L", "R", "SL"):
        for template in found[1].split():
            libraries.append(template.replace("$(LIB_DIR)", str(platform / "lib" / "NLDM"))
                             .replace("PLACEHOLDER", vt))
    return [need(path, "cell Liberty") for path in libraries]


def check_liberty(args):
    liberty = need(args.liberty, "Liberty")
    netlist = need(args.netlist, "netlist")
    spef = need(args.spef, "SPEF")
    sdc = need(args.sdc, "SDC")
    extra = [need(path, "Liberty") for path in args.extra_libs]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for port in (args.input, args.output):
        if not re.fullmatch(r"\w+", port):
            raise NotRun(f"port {port} must be a scalar port")

    header = Path(spef).open().read(4000)
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', header, re.M)
    if not design or design[1] != args.design:
        raise NotRun(f"{spef} is not a SPEF of {args.design}")
    library = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", Path(liberty).read_text(errors="replace"), re.M)
    if not library:
        raise NotRun(f"{liberty} has no library group")

    # Clock and case analysis of the SDC the model was written from, the rest dropped as the model
    # drops it. The load is the SDC's own.
    lines = Path(sdc).read_text().splitlines()
    clock = [line for line in lines if line.startswith("create_clock ")]
    cases = [line for line in lines if line.startswith("set_case_analysis ")]
    loads = {re.fullmatch(r"set_load\s+([0-9.]+)\s+\[all_outputs\]", line.strip())[1]
             for line in lines if line.startswith("set_load ")}
    if len(clock) != 1 or len(loads) != 1:
        raise NotRun(f"{sdc} must have one create_clock and one set_load on all outputs")
    load = loads.pop()
    (out / "reference.sdc").write_text("\n".join(clock + cases) + "\n")
    (out / "model.sdc").write_text(clock[0] + "\n")
    (out / "wrapper.v").write_text(
        f"module views_wrapper (clk, {args.input}, {args.output});\n"
        f"  input clk;\n  input {args.input};\n  output {args.output};\n"
        f"  {args.design} block (.clk(clk), .{args.input}({args.input}), .{args.output}({args.output}));\n"
        "endmodule\n")

    common = {"CHECK_INPUT": args.input, "CHECK_OUTPUT": args.output, "CHECK_LOAD": load}
    sta = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)]
    figures = {}
    for step, env in (
            ("reference", {"CHECK_LIBS": " ".join(corner_libraries(args.flow_home, args.corner) + extra),
                           "CHECK_NETLIST": netlist, "CHECK_DESIGN": args.design, "CHECK_SPEF": spef,
                           "CHECK_SDC": str(out / "reference.sdc")}),
            ("model", {"CHECK_LIBS": liberty, "CHECK_NETLIST": str(out / "wrapper.v"),
                       "CHECK_DESIGN": "views_wrapper", "CHECK_SPEF": "", "CHECK_SDC": str(out / "model.sdc")})):
        log = tool(sta, common | env | {"CHECK_STEP": step}, out / f"{step}.log", args.timeout)
        if not re.search(r"^ARCS DONE$", log, re.M):
            raise NotRun(f"the {step} session gave no closing line, see {out / f'{step}.log'}")
        figures[step] = {name: (float(value), end) for name, value, end in
                         re.findall(r"^ARC (\S+) (-?[0-9.]+) (\S+)$", log, re.M)}

    wire = re.search(rf"^NET {re.escape(args.output)} wire_capacitance (\S+)$",
                     Path(out / "reference.log").read_text(), re.M)
    if not wire or float(wire[1]) <= 0:
        raise NotRun(f"the reference session gave no wire capacitance of {args.output}: is the SPEF read?")
    print(f"check views: {args.design} {args.corner}, library {library[1]}, load {load} fF on {args.output}, "
          f"{wire[1]} fF of wire inside the block")
    print(f"{'arc':<24} {'routed ps':>10} {'model ps':>10} {'diff ps':>8} {'limit':>6}  path end")
    failures = []
    for name in ("setup_rise", "setup_fall", "clock_to_output_rise", "clock_to_output_fall"):
        if name not in figures["reference"] or name not in figures["model"]:
            raise NotRun(f"arc {name} missing from a session's output")
        routed, end = figures["reference"][name]
        model = figures["model"][name][0]
        limit = args.setup_tolerance if name.startswith("setup") else args.output_tolerance
        difference = model - routed
        print(f"{name:<24} {routed:>10.2f} {model:>10.2f} {difference:>+8.2f} {limit:>6.1f}  {end}")
        print(f"FIGURE {args.design}_{args.corner}_{name} {difference:+.3f} ps limit {limit} "
              f"{'PASS' if abs(difference) <= limit else 'FAIL'}")
        if abs(difference) > limit:
            failures.append(f"{name} of {liberty} is {model:.2f} ps, the routed netlist gives {routed:.2f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["lef", "liberty"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--platform-lefs", nargs="+", default=[])
    parser.add_argument("--liberty")
    parser.add_argument("--corner", choices=sorted(CORNER_TAGS))
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--extra-libs", nargs="*", default=[])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--input")
    parser.add_argument("--output")
    parser.add_argument("--setup-tolerance", type=float)
    parser.add_argument("--output-tolerance", type=float)
    args = parser.parse_args()

    label = f"{args.check.upper()} {args.design}" + (f" {args.corner}" if args.corner else "")
    try:
        if args.check == "lef":
            failures = check_lef(args)
        else:
            for name in ("liberty", "corner", "spef", "sdc", "input", "output", "setup_tolerance",
                         "output_tolerance"):
                if getattr(args, name) is None:
                    raise NotRun(f"--{name.replace('_', '-')} is needed")
            failures = check_liberty(args)
    except NotRun as error:
        print(f"ERROR: {error}")
        print(f"VIEWS {label} ERROR")
        return 2
    except ImportError as error:
        print(f"ERROR: {error} (run with the Python that has the klayout module)")
        print(f"VIEWS {label} ERROR")
        return 2
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"VIEWS {label} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
