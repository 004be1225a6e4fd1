#!/usr/bin/env python3
# Writes the pin map of the integration notes (doc/pin_map.rst), run by `make pin-map`.
import argparse
import re
import sys
from collections import OrderedDict

# Walk order along each edge, as the integration notes read it.
EDGES = OrderedDict([
    ("west", ("y", "south to north")),
    ("north", ("x", "west to east")),
    ("east", ("y", "south to north")),
    ("south", ("x", "west to east")),
])

# A pin more than this far from every die edge is refused.
EDGE_TOLERANCE_UM = 1.0

BIT = re.compile(r"^(.*)\[(\d+)\]$")


class MapError(Exception):
    pass


# DEF
def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise MapError(f"statement without its ';': {' '.join(words[:8])}")


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise MapError(f"expected a point at '{' '.join(words[at:at + 4])}'")
    return int(words[at + 1]), int(words[at + 2])


def read_def(path):
    units = None
    die = None
    pins = []
    in_pins = False
    section = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if in_pins:
                if line.startswith("END PINS"):
                    break
                section.append(line)
            elif head == "UNITS":
                units = int(line.split()[3])
            elif head == "DIEAREA":
                words = line.replace(";", " ").split()
                if len(words) != 9:
                    raise MapError(f"die area is not a rectangle: {line.strip()}")
                die = point(words, 1) + point(words, 5)
            elif head == "PINS":
                in_pins = True
        else:
            raise MapError(f"{path} has no complete PINS section")
    if units is None or die is None:
        raise MapError(f"{path} has no UNITS or DIEAREA line")

    for words in statements(section):
        if not words or words[0] != "-":
            raise MapError(f"unparsed pin statement: {' '.join(words[:8])}")
        pins.append(parse_pin(words))
    return units, die, pins


def parse_pin(words):
    pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "places": []}
    layer = None
    at = 2
    while at < len(words):
        word = words[at]
        if word != "+":
            raise MapError(f"pin {pin['name']}: unexpected '{word}'")
        key = words[at + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[at + 2]
            at += 3
        elif key in ("SPECIAL", "PORT"):
            at += 2
        elif key == "LAYER":
            layer = words[at + 2]
            low = point(words, at + 3)
            high = point(words, at + 7)
            pin["shapes"].append((layer, low, high))
            at += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            location = point(words, at + 2)
            orientation = words[at + 6]
            if orientation != "N":
                raise MapError(f"pin {pin['name']}: orientation {orientation} is not handled")
            pin["places"].append(location)
            at += 7
        else:
            raise MapError(f"pin {pin['name']}: unhandled '+ {key}'")
    if not pin["places"] or not pin["shapes"]:
        raise MapError(f"pin {pin['name']} is not placed")
    return pin


# EDGES
def edge_of(pin, die, units):
    x, y = pin["places"][0]
    distances = {
        "west": x - die[0],
        "east": die[2] - x,
        "south": y - die[1],
        "north": die[3] - y,
    }
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE_UM * units:
        raise MapError(f"pin {pin['name']} at ({x / units:.3f}, {y / units:.3f}) um is on no die edge")
    return edge


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs_along(pins, axis):
    index = 0 if axis == "x" else 1
    ordered = sorted(pins, key=lambda pin: pin["places"][0][index])
    runs = []
    for pin in ordered:
        base, bit = split_bit(pin["name"])
        layer = pin["shapes"][0][0]
        where = pin["places"][0][index]
        if runs and runs[-1]["base"] == base and bit is not None and runs[-1]["layer"] == layer:
            runs[-1]["bits"].append(bit)
            runs[-1]["to"] = where
        else:
            runs.append({"base": base, "bits": [] if bit is None else [bit], "layer": layer,
                         "from": where, "to": where})
    return runs


def bit_order(bits, direction):
    if not bits:
        return ""
    if len(bits) == 1:
        return f"[{bits[0]}]"
    first, last = bits[0], bits[-1]
    step = 1 if last > first else -1
    if bits != list(range(first, last + step, step)):
        return f"[{first}] to [{last}] out of sequence, {direction}"
    return f"[{first}] to [{last}], {direction}"


# TABLES
def row(cells):
    lines = [f"   * - {cells[0]}"]
    lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def signal_table(pins, die, units):
    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        by_edge[edge_of(pin, die, units)].append(pin)

    lines = [".. list-table:: Signal pins by edge", "   :header-rows: 1", ""]
    lines += row(["edge", "pins or bus", "bits", "layer", "from (um)", "to (um)", "order"])
    for edge, (axis, direction) in EDGES.items():
        for run in runs_along(by_edge[edge], axis):
            name = f"``{run['base']}``"
            count = max(len(run["bits"]), 1)
            lines += row([edge, name, str(count), run["layer"], f"{run['from'] / units:.3f}",
                          f"{run['to'] / units:.3f}", bit_order(run["bits"], direction) or "single pin"])
    return lines, {edge: len(found) for edge, found in by_edge.items()}


def supply_table(pins, units):
    lines = [".. list-table:: Supply pins", "   :header-rows: 1", ""]
    lines += row(["net", "layer", "shapes", "width (um)", "pitch (um)", "direction"])
    for pin in pins:
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            raise MapError(f"supply pin {pin['name']} spans layers {sorted(layers)}")
        origin = pin["places"][0]
        boxes = [(origin[0] + low[0], origin[1] + low[1], origin[0] + high[0], origin[1] + high[1])
                 for _, low, high in pin["shapes"]]
        widths = {min(box[2] - box[0], box[3] - box[1]) for box in boxes}
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        starts = sorted(box[0] if vertical else box[1] for box in boxes)
        pitches = {b - a for a, b in zip(starts, starts[1:])}
        if len(widths) != 1:
            raise MapError(f"supply pin {pin['name']} has shapes of several widths")
        pitch = f"{min(pitches) / units:.3f}" if len(pitches) == 1 else "varies"
        lines += row([f"``{pin['name']}``", layers.pop(), str(len(boxes)), f"{widths.pop() / units:.3f}",
                      pitch, "vertical" if vertical else "horizontal"])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        units, die, pins = read_def(arguments.def_file)
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        if not signals or not supplies:
            raise MapError(f"{arguments.def_file} holds {len(signals)} signal and {len(supplies)} supply pins")
        table, counts = signal_table(signals, die, units)
    except (MapError, OSError, ValueError, IndexError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    text = [f"Generated by ``make pin-map`` (``scripts/pin_map.py``) from the routed top's DEF, die "
            f"{width:.3f} x {height:.3f} um. Edit the generator, not this file.", ""]
    text += table + [""] + supply_table(supplies, units) + [""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    summary = ", ".join(f"{edge} {count}" for edge, count in counts.items())
    print(f"pin_map: {len(signals)} signal pins ({summary}), {len(supplies)} supply pins, "
          f"die {width:.3f} x {height:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
