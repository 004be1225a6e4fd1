"""Per-port tables of the lane budgets, measured on a lane build and a top build."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

TCL = Path(__file__).with_name("lane_budgets.tcl")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
TAGS = {"SS": "WC", "TT": "TC", "FF": "BC"}

# PORT GROUPS
# Rows of the inside table by the lane's port names. A bit belongs to its port (pt_data[17] to
# pt_data), and every pin of the view must be in a row or among the untimed pins.
INSIDE_ROWS = [
    ("in", ["pt_valid", "pt_second", "pt_data"]),
    ("in", ["pt_flush"]),
    ("in", ["fill_valid"]),
    ("in", ["fill_data"]),
    ("in", ["res_credit"]),
    ("in", ["rst_n"]),
    ("in", ["cfg_in_valid", "cfg_in_data"]),
    ("in", ["scan_in"]),
    ("out", ["pt_credit"]),
    ("out", ["tile_req_valid", "tile_req_x", "tile_req_y"]),
    ("out", ["res_valid", "res_data"]),
    ("out", ["busy"]),
    ("out", ["cfg_out_valid", "cfg_out_data"]),
    ("out", ["scan_out"]),
]
# The views come from the functional SDC with scan_en held at 0, so scan_en has no arc. The supply
# pins are plain pins in the views.
UNTIMED = {"clk", "scan_en", "VDD", "VSS"}

# The chain outputs end at the next lane's chain inputs, so their paths are in the cfg_in row.
OUTSIDE_ROWS = [
    ("in", ["pt_valid", "pt_second"]),
    ("in", ["pt_flush"]),
    ("in", ["pt_data"]),
    ("in", ["fill_valid"]),
    ("in", ["fill_data"]),
    ("in", ["res_credit"]),
    ("in", ["rst_n"]),
    ("in", ["scan_in"]),
    ("in", ["cfg_in_valid", "cfg_in_data"]),
    ("out", ["pt_credit"]),
    ("out", ["tile_req_valid", "tile_req_x", "tile_req_y"]),
    ("out", ["res_valid", "res_data"]),
    ("out", ["busy"]),
    ("out", ["scan_out"]),
]

NUMBER = r"-?\d+(?:\.\d+)?"


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    return path


def label(ports):
    return ", ".join(f"``{port}``" for port in ports)


def plain(name):
    return name.replace("\\", "")


# INPUT FILES
def spef_design(path):
    with open(path, errors="replace") as spef:
        head = spef.read(4096)
    found = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
    if not found:
        raise Failure(f"{path} has no *DESIGN line in its header")
    return found[1]


def latency(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = re.fullmatch(rf"(\w+) ({NUMBER})", line.strip())
        if not found:
            raise Failure(f"{path} line {number} does not parse: {line}")
        values[found[1]] = float(found[2])
    if "port_register_latency_ps" not in values:
        raise Failure(f"{path} has no port_register_latency_ps line")
    return values["port_register_latency_ps"]


def liberty_pins(path):
    """{port: (direction, [bit indices])} of the view's only cell."""
    lines = path.read_text(errors="replace").splitlines()
    cells = [found[1] for line in lines if (found := re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line))]
    if cells != ["ppu_lane"]:
        raise Failure(f"{path} holds the cells {cells}, not ppu_lane alone")
    ports = {}
    seen = set()
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\s*\((.*)\)\s*\{\s*$', line)
        if not found:
            continue
        name = re.fullmatch(r'\s*"?(\w+)(?:\[(\d+)\])?"?\s*', found[1])
        following = lines[number + 1] if number + 1 < len(lines) else ""
        direction = re.fullmatch(r"\s*direction\s*:\s*(input|output)\s*;\s*", following)
        if not name or not direction:
            raise Failure(f"{path} line {number + 1} does not parse as a pin with its direction: {line.strip()}")
        port, bit = name[1], name[2]
        if (port, bit) in seen or (port in ports and ports[port][0] != direction[1]):
            raise Failure(f"{path} line {number + 1}: pin {name[0].strip()} is declared twice")
        seen.add((port, bit))
        ports.setdefault(port, (direction[1], []))
        if bit is not None:
            ports[port][1].append(int(bit))
    for port, (direction, bits) in ports.items():
        if bits and sorted(bits) != list(range(len(bits))):
            raise Failure(f"{path}: the bits of {port} are not 0 to {len(bits) - 1}")
    return ports


def check_groups(path, ports):
    grouped = {port: direction for direction, row in INSIDE_ROWS for port in row}
    for port, (direction, bits) in sorted(ports.items()):
        if port in UNTIMED:
            continue
        if port not in grouped:
            raise Failure(f"{path}: pin {port} is in no port group")
        if grouped[port] + "put" != direction:
            raise Failure(f"{path}: pin {port} is an {direction}, while its group is an {grouped[port]}put group")
    for port in sorted(set(grouped) | UNTIMED):
        if port not in ports:
            raise Failure(f"{path}: port group {port} has no bit in the view")
    outside = {port for _, row in OUTSIDE_ROWS for port in row}
    if not outside <= set(grouped):
        raise Failure(f"outside rows name ports {sorted(outside - set(grouped))} that no inside row has")


def sdc_clock(path):
    text = path.read_text()
    periods = re.findall(rf"^create_clock\s+-name\s+clk\s+-period\s+({NUMBER})\s+\[get_ports clk\]\s*$", text, re.M)
    margins = re.findall(rf"^set_clock_uncertainty\s+-setup\s+({NUMBER})\s+\[get_clocks clk\]\s*$", text, re.M)
    if len(periods) != 1 or len(margins) != 1:
        raise Failure(f"{path} must have one create_clock of clk and one setup uncertainty on it "
                      f"(found {len(periods)} and {len(margins)})")
    return float(periods[0]), float(margins[0])


def platform_files(flow_home, corner):
    platform = Path(flow_home) / "platforms" / "asap7"
    config = re.sub(r"\\[ \t]*\n", " ", need(platform / "config.mk", "platform configuration").read_text())
    found = re.search(rf"^export\s+{TAGS[corner]}_NLDM_LIB_FILES_T\s*=(.*)$", config, re.M)
    if not found:
        raise Failure(f"no {TAGS[corner]}_NLDM_LIB_FILES_T in {platform / 'config.mk'}")
    libraries = [need(template.replace("$(LIB_DIR)", str(platform / "lib" / "NLDM")).replace("PLACEHOLDER", vt),
                      "cell Liberty") for vt in ("L", "R", "SL") for template in found[1].split()]
    lefs = [need(platform / "lef" / "asap7_tech_1x_201209.lef", "tech LEF")]
    lefs += [need(platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef", "cell LEF") for vt in ("L", "R", "SL")]
    return libraries, lefs


def wrapper(ports, path):
    names = sorted(ports)
    lines = [f"module budget_wrapper ({', '.join(names)});"]
    for name in names:
        direction, bits = ports[name]
        lines.append(f"  {direction} {f'[{len(bits) - 1}:0] ' if bits else ''}{name};")
    lines.append(f"  ppu_lane lane ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# SESSIONS
def session(tool, env, log, timeout):
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)]
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, env=os.environ | env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{tool} session timed out after {timeout} s, see {log}")
    except OSError as error:
        raise Failure(f"{tool} could not be started: {error}")
    text = log.read_text(errors="replace")
    failed = re.search(r"^FAIL: .*$", text, re.M)
    if failed:
        raise Failure(f"{failed[0][6:]} (see {log})")
    if status != 0:
        raise Failure(f"{tool} exited {status}, see {log}")
    return text


def parse_lines(text, log, patterns, closing):
    """Every line that starts with a keyword of patterns must match it in full."""
    found = {key: [] for key in patterns}
    for line in text.splitlines():
        key = line.split(" ", 1)[0]
        if key not in patterns:
            continue
        match = re.fullmatch(patterns[key], line)
        if not match:
            raise Failure(f"{log}: line does not parse: {line}")
        found[key].append(match)
    if not re.search(rf"^{closing}$", text, re.M):
        raise Failure(f"{log} has no closing line '{closing}'")
    return found


LANE_LINES = {
    "SETUP": rf"SETUP (\S+) ({NUMBER})",
    "HOLD": rf"HOLD (\S+) ({NUMBER})",
    "OUTPUT": rf"OUTPUT (\S+) ({NUMBER})",
    "LANE": r"LANE DONE",
}

TOP_LINES = {
    "LANES": r"LANES (\d+) (.+)",
    "PERIOD": rf"PERIOD ({NUMBER})",
    "MEAN": rf"MEAN ({NUMBER})",
    "ROW": (rf"ROW (?P<row>\d+) (?:SETUP (?P<slack>{NUMBER}) ARRIVAL (?P<arrival>{NUMBER}) LANE_PIN (?P<lane_pin>\S+)"
            rf" START (?P<start>\S+) END (?P<end>\S+)|SETUP EXCEPTED (?P<excepted>\d+)"
            rf"|TIMED (?P<timed>\d+) OF (?P<pins>\d+) FIRST_UNTIMED (?P<untimed>\S+)"
            rf"|SI_ENDS (?P<scan>\d+) OF (?P<ends>\d+)"
            rf"|HOLD (?P<hold>{NUMBER}) START (?P<hold_start>\S+) END (?P<hold_end>\S+))"),
    "TOP": r"TOP DONE",
}


def lane_session(corner, files, out, period, timeout):
    log = out / f"lane_{corner}.log"
    text = session("sta", {"BUDGET_STEP": "lane", "BUDGET_LIBERTY": str(files["lib"][corner]),
                           "BUDGET_WRAPPER": str(out / "wrapper.v"), "BUDGET_PERIOD": str(period)}, log, timeout)
    found = parse_lines(text, log, LANE_LINES, "LANE DONE")
    return {kind: {match[1]: float(match[2]) for match in found[kind]} for kind in ("SETUP", "HOLD", "OUTPUT")}


def top_session(step, corner, files, out, flow_home, timeout):
    libraries, lefs = platform_files(flow_home, corner)
    rows = " ".join(f"{direction}:{','.join(ports)}" for direction, ports in OUTSIDE_ROWS)
    log = out / f"top_{step}_{corner}.log"
    text = session("openroad", {
        "BUDGET_STEP": step, "BUDGET_ROWS": rows, "BUDGET_NETLIST": str(files["netlist"]),
        "BUDGET_SPEF": str(files["spef"][corner]), "BUDGET_SDC": str(files["sdc"]),
        "BUDGET_LEFS": " ".join(str(path) for path in lefs + [files["lef"]]),
        "BUDGET_LIBS": " ".join(str(path) for path in libraries + [files["lib"][corner]])}, log, timeout)
    found = parse_lines(text, log, TOP_LINES, "TOP DONE")
    if len(found["PERIOD"]) != 1 or len(found["LANES"]) != 1 or (step == "setup") != (len(found["MEAN"]) == 1):
        raise Failure(f"{log}: PERIOD, LANES or MEAN missing or repeated")
    return found


# MEASUREMENTS
def inside(ports, latencies, lanes):
    """Rows of inside use at each corner, each the worst bit's, the latest hold of each corner, and the
    bits that the views give no arc."""
    rows = []
    holds = {}
    untimed = set()
    for direction, row in INSIDE_ROWS:
        pins = [port if bit is None else f"{port}[{bit}]" for port in row for bit in (ports[port][1] or [None])]
        kind = "SETUP" if direction == "in" else "OUTPUT"
        sign = 1 if direction == "in" else -1
        figures = {}
        for corner, lane in lanes.items():
            timed = [pin for pin in pins if pin in lane[kind]]
            if not timed:
                raise Failure(f"{corner}: no pin of {label(row)} has a {kind.lower()} path in the view")
            untimed.update(pin for pin in pins if pin not in lane[kind])
            figures[corner] = max((lane[kind][pin] + sign * latencies[corner], pin) for pin in timed)
            if direction == "in":
                for pin in timed:
                    if pin not in lane["HOLD"]:
                        raise Failure(f"{corner}: pin {pin} has a setup path but no hold path in the view")
                    hold = lane["HOLD"][pin] - latencies[corner]
                    if corner not in holds or hold > holds[corner][0]:
                        holds[corner] = (hold, pin)
        rows.append((row, figures))
    return rows, holds, sorted(untimed, key=bit_order)


def bit_order(pin):
    found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    return (found[1], int(found[2] or -1))


def bit_ranges(pins):
    """pt_data[36] to pt_data[43] for a run of bits, each as a literal."""
    runs = []
    for pin in pins:
        port, bit = bit_order(pin)
        if runs and runs[-1][0] == port and bit == runs[-1][2] + 1:
            runs[-1][2] = bit
        else:
            runs.append([port, bit, bit])
    return ", ".join(f"``{port}``" if first < 0 else f"``{port}[{first}]``" if first == last
                     else f"``{port}[{first}]`` to ``{port}[{last}]``" for port, first, last in runs)


def outside(setup, hold, period, margin):
    mean = float(setup["MEAN"][0][1])
    lanes = setup["LANES"][0][2].split()
    if any(match["hold"] is not None for match in setup["ROW"]) or \
            any(match["hold"] is None for match in hold["ROW"]):
        raise Failure("a top session gave a row of the other check")
    rows = {}
    for match in setup["ROW"] + hold["ROW"]:
        row = rows.setdefault(int(match["row"]), {})
        for key in ("slack", "excepted", "timed", "scan", "hold"):
            if match[key] is not None:
                if key in row:
                    raise Failure(f"a top session gives row {match['row']} twice: {match[0]}")
                row[key] = match
    table = []
    for index, (direction, ports) in enumerate(OUTSIDE_ROWS):
        row = rows.get(index, {})
        if "hold" not in row or ("slack" not in row and "excepted" not in row):
            raise Failure(f"row {label(ports)} is missing from a top session's output")
        hold_slack = float(row["hold"]["hold"])
        if "slack" not in row:
            table.append((ports, None, None, None, hold_slack, row))
            continue
        match = row["slack"]
        slack, arrival, lane_pin = float(match["slack"]), float(match["arrival"]), plain(match["lane_pin"])
        start, end = plain(match["start"]), plain(match["end"])
        if direction == "in":
            use = arrival - mean
            source = start.rsplit("/", 1)[0]
            if source in lanes:
                source = start
            path = f"``{source}`` to ``{lane_pin}``"
        else:
            use = period - margin - slack - (arrival - mean)
            path = f"``{lane_pin}`` to ``{end}``"
        table.append((ports, path, use, slack, hold_slack, row))
    return mean, table


# REPORT
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


def write_report(out, args, files, latencies, inside_rows, holds, untimed, mean, outside_rows, setup):
    lane_count = setup["LANES"][0][1]
    corners = " / ".join(f"{latencies[corner]:.1f}" for corner in CORNERS)
    replaced = [f"{kind} {item}" for kind, given in (("SPEF", args.spef), ("latency file", args.latency))
                for item in given]
    lines = [
        f".. Generated by make lane-budgets (scripts/lane_budgets.py) from the lane build {args.lane} and the "
        f"top build {args.top}" + (f", with {', '.join(replaced)}" if replaced else "") + ".",
        "",
        "Volcano-PPU lane budgets, measured",
        "==================================",
        "",
        "Inside use, from the lane's views",
        "---------------------------------",
        "",
        f"The views are ``{files['lib']['SS'].name}``, ``{files['lib']['TT'].name}`` and "
        f"``{files['lib']['FF'].name}`` of the lane build, whose port registers sit {corners} ps after the "
        "lane's ``clk`` pin at SS / TT / FF (``port_register_latency_ps`` of the latency files beside them). "
        "For an input the inside use is the setup at the lane's pin plus that latency, with no transition at "
        "the pin, and for an output it is the clock to output into 4 fF less the latency. Both exclude the "
        "uncertainty. The worst bit of each group is given.",
        "",
    ]
    if untimed:
        lines += [f"The views give no arc to {bit_ranges(untimed)}, which are left out.", ""]
    lines += list_table(["ports", "SS (ps)", "TT (ps)", "FF (ps)"],
                        [[label(row)] + [f"{figures[corner][0]:.1f}" for corner in CORNERS]
                         for row, figures in inside_rows])
    lines += [
        "Outside use, from the top",
        "-------------------------",
        "",
        f"The top's final netlist (``{files['netlist'].name}``) was timed with ``{files['spef']['SS'].name}`` "
        f"at SS for setup and ``{files['spef']['FF'].name}`` at FF for hold, the lanes' views of the same "
        f"corner and ``{args.sdc}``, each corner in an OpenROAD session of its own, with the {lane_count} lanes "
        f"of the netlist. For an input the outside use is the data arrival at the lane's pin less the "
        f"top's mean register arrival ({mean:.1f} ps at SS). For an output it is what the period leaves after "
        "the setup uncertainty, the slack and the lane's own part measured from the same mean. Each row gives "
        "the path of least setup slack in its group and the group's worst hold slack.",
        "",
    ]
    cells = []
    for ports, path, use, slack, hold_slack, row in outside_rows:
        if path is None:
            cells.append([label(ports), f"none, its {row['excepted']['excepted']} paths end at scan inputs (SI), "
                          "whose setup the functional SDC excepts", "none", "none", f"{hold_slack:.1f}"])
        else:
            cells.append([label(ports), path, f"{use:.1f}", f"{slack:.1f}", f"{hold_slack:.1f}"])
    lines += list_table(["ports", "path of least slack", "outside use at SS (ps)", "setup slack at SS (ps)",
                         "hold slack at FF (ps)"], cells)
    unreached = []
    scanned = []
    for ports, path, use, slack, hold_slack, row in outside_rows:
        if "timed" in row and row["timed"]["timed"] != row["timed"]["pins"]:
            timed = row["timed"]
            unreached.append(f"- {label(ports)}, {int(timed['pins']) - int(timed['timed'])} of {timed['pins']} "
                             f"pins, the first ``{plain(timed['untimed'])}``")
        if "scan" in row and row["scan"]["scan"] != "0":
            scanned.append(f"- {label(ports)}, {row['scan']['scan']} of {row['scan']['ends']} path ends")
    if unreached:
        lines += ["Some lane pins have no setup path from the top and are left out of their rows:", ""]
        lines += unreached + [""]
    if scanned:
        lines += ["Setup into the top's scan inputs (SI) is excepted in the functional SDC, so the paths from these "
                  "outputs that end at an SI pin are timed for hold alone:", ""]
        lines += scanned + [""]
    lines += [
        "Hold",
        "----",
        "",
        "The latest hold time at a lane's pin, from the views, counted from the port registers' mean arrival:",
        "",
    ]
    lines += list_table(["corner", "latest hold time (ps)", "ports", "bit"],
                        [[corner, f"{holds[corner][0]:.1f}", f"``{holds[corner][1].split('[')[0]}``",
                          f"``{holds[corner][1]}``"] for corner in CORNERS])
    report = out / "budgets.rst"
    temporary = out / "budgets.rst.new"
    temporary.write_text("\n".join(lines).rstrip() + "\n")
    temporary.replace(report)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--latency", action="append", default=[], metavar="CORNER=PATH")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in (out / "budgets.rst", out / "budgets.rst.new"):
        stale.unlink(missing_ok=True)
    try:
        lane, top = Path(args.lane).resolve(), Path(args.top).resolve()
        files = {
            "lib": {corner: lane / "abstract" / f"ppu_lane_{name}.lib" for corner, name in CORNERS.items()},
            "latency": {corner: lane / "abstract" / f"ppu_lane_{name}.latency" for corner, name in CORNERS.items()},
            "lef": lane / "abstract" / "ppu_lane.lef",
            "netlist": top / "results" / "asap7" / "volcano_ppu" / "base" / "6_final.v",
            "spef": {corner: top / "views" / f"volcano_ppu_{corner}.spef" for corner in ("SS", "FF")},
            "sdc": Path(args.sdc).resolve(),
        }
        for kind, given in (("spef", args.spef), ("latency", args.latency)):
            for item in given:
                corner, _, path = item.partition("=")
                if corner not in files[kind] or not path:
                    raise Failure(f"--{kind} {item} is not CORNER=PATH with a corner of {sorted(files[kind])}")
                files[kind][corner] = Path(path).resolve()

        # INPUTS
        for corner in CORNERS:
            need(files["lib"][corner], f"{corner} Liberty view")
            need(files["latency"][corner], f"{corner} latency file")
        need(files["lef"], "lane LEF")
        need(files["netlist"], "top netlist")
        need(files["sdc"], "SDC")
        for corner, path in files["spef"].items():
            design = spef_design(need(path, f"{corner} SPEF"))
            if design != "volcano_ppu":
                raise Failure(f"{path} names {design}, not volcano_ppu")
        latencies = {corner: latency(files["latency"][corner]) for corner in CORNERS}
        views = {corner: liberty_pins(files["lib"][corner]) for corner in CORNERS}
        for corner in CORNERS:
            check_groups(files["lib"][corner], views[corner])
            if views[corner] != views["SS"]:
                raise Failure(f"{files['lib'][corner]} has other pins than {files['lib']['SS']}")
        period, margin = sdc_clock(files["sdc"])
        for corner in ("SS", "FF"):
            platform_files(args.flow_home, corner)
        wrapper(views["SS"], out / "wrapper.v")

        # SESSIONS
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            tops = {step: pool.submit(top_session, step, corner, files, out, args.flow_home, args.timeout)
                    for step, corner in (("setup", "SS"), ("hold", "FF"))}
            lanes = {corner: pool.submit(lane_session, corner, files, out, period, args.timeout)
                     for corner in CORNERS}
            lanes = {corner: job.result() for corner, job in lanes.items()}
            tops = {step: job.result() for step, job in tops.items()}
        for step, found in tops.items():
            if abs(float(found["PERIOD"][0][1]) - period) > 1e-3:
                raise Failure(f"the {step} session's clock period is {found['PERIOD'][0][1]} ps, the SDC's {period}")

        # TABLES
        inside_rows, holds, untimed = inside(views["SS"], latencies, lanes)
        mean, outside_rows = outside(tops["setup"], tops["hold"], period, margin)
        for row, figures in inside_rows:
            print(f"inside {label(row)}: " + ", ".join(f"{corner} {value:.1f} ps at {pin}"
                                                       for corner, (value, pin) in figures.items()))
        for ports, path, use, slack, hold_slack, row in outside_rows:
            timed = row.get("timed")
            print(f"outside {label(ports)}: {path}, use {use}, setup slack {slack}, hold slack {hold_slack}"
                  + (f", {timed['timed']} of {timed['pins']} lane pins timed" if timed else ""))
        for corner, (value, pin) in holds.items():
            print(f"hold {corner}: {value:.1f} ps at {pin}")
        report = write_report(out, args, files, latencies, inside_rows, holds, untimed, mean, outside_rows,
                              tops["setup"])
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL: {type(error).__name__}: {error}")
        return 1
    print(f"lane budgets written to {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
