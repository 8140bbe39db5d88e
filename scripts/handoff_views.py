#!/usr/bin/env python3
# Hand-off views

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "signoff"))
import power_sources  # noqa: E402
import shift_ir_report  # noqa: E402
import spare_cells  # noqa: E402

DESIGN = "eremurus_txc"
GROUPS = 4
CHAINS = 16
CHAIN_SPREAD_MAX_PCT = 5.0
SHIFT_PERIOD_NS = 1.25
OUTPUT_LOAD_FF = 4.0
EDGE_BAND_UM = 1.0
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
CORNERS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0)}

# Ports without setup, hold or clock-to-output arcs in the functional view
CLOCK_PORTS = {"clk", "ring_clk"}
STATIC_PORTS = {"scan_en", "test_mode"}
RESET_PORTS = {"rst_n", "ring_rst_n"}
UNTIMED_INPUTS = re.compile(r"^scan_in\[\d+\]$")


def fail(message):
    print(f"handoff: FAIL: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def parse_liberty(path):
    """Groups and attributes of a Liberty file, enough to read its timing tables."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def clean(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group.attributes[name] = " ".join(clean(token) for token in tokens[position + 1:end])
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                args = [clean(token) for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    group.attributes[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: cannot read near token {position} ({name} {tokens[position]})")

    top = Group("file", [])
    body(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


def table_value(library, table, slew, load):
    """A delay table read at one input slew and one load, by linear interpolation."""
    template = {}
    if table.args and table.args[0] != "scalar":
        found = library.find("lu_table_template", table.args[0])
        if not found:
            raise ValueError(f"table template {table.args[0]} is missing")
        template = found[0].attributes
    values = numbers(table.attributes["values"])
    if len(values) == 1:
        return values[0]
    axes = []
    for index in (1, 2):
        variable = template.get(f"variable_{index}")
        points = table.attributes.get(f"index_{index}") or template.get(f"index_{index}")
        if variable:
            axes.append((variable, numbers(points)))
    at = {"input_net_transition": slew, "total_output_net_capacitance": load, "related_pin_transition": 0.0,
          "constrained_pin_transition": slew}

    def between(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(points) - 1 and points[upper] < value:
            upper += 1
        share = (value - points[upper - 1]) / (points[upper] - points[upper - 1])
        return upper - 1, upper, share

    if len(axes) == 1:
        low, high, share = between(axes[0][1], at[axes[0][0]])
        return values[low] + (values[high] - values[low]) * share
    (first, first_points), (second, second_points) = axes
    row_low, row_high, row_share = between(first_points, at[first])
    column_low, column_high, column_share = between(second_points, at[second])
    width = len(second_points)

    def cell(row, column):
        return values[row * width + column]

    low = cell(row_low, column_low) + (cell(row_low, column_high) - cell(row_low, column_low)) * column_share
    high = cell(row_high, column_low) + (cell(row_high, column_high) - cell(row_high, column_low)) * column_share
    return low + (high - low) * row_share


def cell_pins(library):
    """Pins of the block's cell, bus bits included."""
    cells = library.find("cell", DESIGN)
    if len(cells) != 1:
        raise ValueError(f"the library holds no cell {DESIGN}")
    return cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]


def clock_to_output(library):
    """Clock-to-output of every output arc in ps, at an ideal clock edge and the ports' load, late and early."""
    arcs = {}
    for pin in cell_pins(library):
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            edge = "early" if "sdf_cond" in timing.attributes else "late"
            delays = [table_value(library, table, 0.0, OUTPUT_LOAD_FF)
                      for name in ("cell_rise", "cell_fall") for table in timing.find(name)]
            if delays:
                key = (pin.args[0], timing.attributes.get("related_pin", ""), kind, edge)
                arcs[key] = max(delays) if edge == "late" else min(delays)
    return arcs


def clock_figures(library):
    """Clock tree latency and minimum period of each clock pin, in ps."""
    figures = {}
    for pin in cell_pins(library):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            tables = [table for name in ("cell_rise", "cell_fall", "rise_constraint") for table in timing.find(name)]
            if kind in ("max_clock_tree_path", "min_clock_tree_path", "minimum_period") and tables:
                figures[(pin.args[0], kind)] = max(table_value(library, table, 0.0, 0.0) for table in tables)
    return figures


def read_back(path):
    """Read a view in a fresh timer session, which must find the cell and its pins."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {path}\n"
                     f"puts \"read-back: [llength [get_lib_cells */{DESIGN}]] cells, "
                     f"[llength [get_lib_pins */{DESIGN}/*]] pins\"\n")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot read {path} back: {error}")
    finally:
        Path(script.name).unlink()
    found = re.search(r"read-back: (\d+) cells, (\d+) pins", run.stdout)
    if run.returncode != 0 or not found or found.group(1) != "1" or found.group(2) == "0":
        fail(f"reading {path} back failed (status {run.returncode}): {(run.stdout + run.stderr).strip()[-400:]}")
    note(f"{path.name} reads back: cell {DESIGN} with {found.group(2)} pins")


def port_arcs(library):
    """Timing types of each pin of the block's cell, and the worst setup and hold in ps at an ideal clock."""
    kinds, constraints = {}, {}
    for pin in cell_pins(library):
        name = pin.args[0]
        kinds[name] = set()
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            kinds[name].add(kind)
            if kind in ("setup_rising", "hold_rising"):
                tables = [table for group in ("rise_constraint", "fall_constraint") for table in timing.find(group)]
                if tables:
                    value = max(table_value(library, table, 0.0, 0.0) for table in tables)
                    constraints[(name, kind)] = max(value, constraints.get((name, kind), value))
    return kinds, constraints


def missing_arcs(kinds, directions):
    """Ports of the layout whose arcs the functional view must hold but does not."""
    missing = []
    for port, direction in sorted(directions.items()):
        found = kinds.get(port)
        if found is None:
            missing.append(f"{port} (not in the view)")
        elif port in CLOCK_PORTS:
            if not {"max_clock_tree_path", "min_clock_tree_path"} <= found:
                missing.append(f"{port} (no clock tree path)")
        elif port in STATIC_PORTS or UNTIMED_INPUTS.match(port):
            continue
        elif port in RESET_PORTS:
            if "setup_rising" not in found:
                missing.append(f"{port} (no setup arc)")
        elif direction == "input":
            if not {"setup_rising", "hold_rising"} <= found:
                missing.append(f"{port} (no setup or hold arc)")
        elif not found & {"rising_edge", "falling_edge"}:
            missing.append(f"{port} (no clock-to-output arc)")
    return missing


def port_class(port):
    return re.sub(r"\[\d+\]$", "", port).rstrip("_")


def check_liberty(arguments):
    views = {"slow": arguments.slow, "fast": arguments.fast}
    directions = {pin["name"]: pin["direction"] for pin in read_def_pins(arguments.layout)[1]}
    arcs, figures, constraints = {}, {}, {}
    for corner, path in views.items():
        if not path.is_file():
            fail(f"no view {path}")
        read_back(path)
        try:
            library = parse_liberty(path)
            arcs[corner] = clock_to_output(library)
            figures[corner] = clock_figures(library)
            kinds, constraints[corner] = port_arcs(library)
        except (ValueError, KeyError, IndexError) as error:
            fail(f"cannot read {path}: {error}")
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        temperature = float(library.attributes.get("nom_temperature", "nan"))
        note(f"{path.name}: library {library.args[0]}, {voltage:g} V, {temperature:g} C, "
             f"{len(arcs[corner])} clock-to-output arcs")
        if (voltage, temperature) != CORNERS[corner]:
            fail(f"{path} is characterized at {voltage:g} V and {temperature:g} C, where the {corner} corner is "
                 f"{CORNERS[corner][0]:g} V and {CORNERS[corner][1]:g} C")
        if not arcs[corner]:
            fail(f"{path} holds no clock-to-output arc")

        # Hold every port of the layout to its arcs
        missing = missing_arcs(kinds, directions)
        if missing:
            fail(f"{path.name}: {len(missing)} ports lack their arcs, such as {', '.join(missing[:4])}")
        note(f"{path.name}: all {len(directions)} ports of the layout hold their arcs; scan_en and test_mode "
             f"(held by case analysis) and scan_in (false in this mode) have none, the resets setup only")
    if arcs["slow"].keys() != arcs["fast"].keys():
        fail(f"the views' arcs differ: {len(arcs['slow'].keys() ^ arcs['fast'].keys())} are in one view only")

    # Compare the corners arc by arc
    slower = [key for key in arcs["slow"] if arcs["fast"][key] >= arcs["slow"][key]]
    for key in sorted(arcs["slow"]):
        if key[0] == arguments.show:
            note(f"{key[0]} from {key[1]} ({key[2]}, {key[3]}): {arcs['slow'][key]:.1f} ps slow, "
                 f"{arcs['fast'][key]:.1f} ps fast")
    for edge in ("late", "early"):
        for corner in views:
            values = [value for key, value in arcs[corner].items() if key[3] == edge]
            if values:
                note(f"{corner} {edge} clock-to-output: {min(values):.1f} to {max(values):.1f} ps")
    for corner in views:
        for (pin, kind), value in sorted(figures[corner].items()):
            note(f"{corner} {pin} {kind}: {value:.1f} ps")

    # Sum up setup and hold by port group
    for corner in views:
        groups = {}
        for (pin, kind), value in constraints[corner].items():
            groups.setdefault((port_class(pin), kind), []).append(value)
        for (group, kind), values in sorted(groups.items()):
            note(f"{corner} {group} {kind.replace('_rising', '')}: {min(values):.1f} to {max(values):.1f} ps")
    if slower:
        fail(f"{len(slower)} arcs are not faster at the fast corner, such as {slower[0]}")
    note(f"every one of {len(arcs['slow'])} clock-to-output arcs is faster at the fast corner")


# GDS

def check_gds(arguments):
    """The GDS must be the one whose digest the sign-off report recorded."""
    if not arguments.gds.is_file():
        fail(f"no GDS {arguments.gds}")
    if not arguments.report.is_file():
        fail(f"no sign-off report {arguments.report}, so the GDS cannot be matched to a sign-off run")
    try:
        inputs = json.loads(arguments.report.read_text())["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"cannot read the inputs of {arguments.report}: {error}")
    judged = {path: digest for path, digest in inputs.items() if path.endswith(".gds")}
    if len(judged) != 1:
        fail(f"{arguments.report} names {len(judged)} GDS files, not one")
    (path, digest), = judged.items()
    found = sha256(arguments.gds)
    if found != digest:
        fail(f"{arguments.gds} (sha256 {found[:16]}) is not the GDS that sign-off judged ({path}, {digest[:16]})")
    note(f"{arguments.gds.name} is the GDS that the sign-off report judged as {path} (sha256 {digest[:16]})")

    # List the macro cells and their content
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(arguments.gds))
    top = [cell.name for cell in layout.top_cells()]
    if top != [DESIGN]:
        fail(f"{arguments.gds} has the top cells {top}, not {DESIGN}")
    counts = {}
    for instance in layout.top_cell().each_inst():
        if instance.cell.name in arguments.macros:
            counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    for macro in arguments.macros:
        if macro not in counts:
            fail(f"{arguments.gds} places no {macro}")
        cell = layout.cell(macro)
        content = "empty, as the kit has no layout of it" if cell.is_empty() else f"bounding box {cell.bbox()}"
        note(f"{macro}: {counts[macro]} placed, {content}")


# Abstract

def pin_rectangle(shape, place, orientation):
    """A pin shape in die coordinates, from its shape about the pin's origin, its place and orientation."""
    x0, y0, x1, y1 = shape

    def turn(x, y):
        return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]

    corners = [turn(x0, y0), turn(x1, y1)]
    xs, ys = [place[0] + x for x, _ in corners], [place[1] + y for _, y in corners]
    return [min(xs), min(ys), max(xs), max(ys)]


def under_pad(strap, pad):
    """The length of a strap that a bump's pad covers, at the strap's full width; None where the pad misses its axis."""
    x0, y0, x1, y1 = strap
    left, low, right, high = pad
    if x1 <= left or x0 >= right or y1 <= low or y0 >= high:
        return None
    if y1 - y0 >= x1 - x0:
        return [x0, max(y0, low), x1, min(y1, high)] if left <= (x0 + x1) / 2 <= right else None
    return [max(x0, left), y0, min(x1, right), y1] if low <= (y0 + y1) / 2 <= high else None


def bump_ports(layout):
    """Die, supply straps on the bump layer, and for each rail its bumps with the strap lengths under each pad."""
    die, straps = power_sources.read_def(layout)
    ports = {}
    for net, offset in power_sources.OFFSETS.items():
        ports[net] = []
        for bump in power_sources.lattice(die, offset):
            half = power_sources.PAD / 2
            pad = [bump[0] - half, bump[1] - half, bump[0] + half, bump[1] + half]
            pieces = [piece for strap in straps[net] for piece in [under_pad(strap, pad)] if piece]
            points = power_sources.feed_points(bump, straps[net])
            if not pieces or not points:
                fail(f"the {net} bump at ({bump[0]:.3f}, {bump[1]:.3f}) has no {power_sources.LAYER} strap of its net "
                     f"under its pad")
            uncovered = [point for point in points if not any(inside(point, piece) for piece in pieces)]
            if uncovered:
                fail(f"the sign-off feed point {uncovered[0]} of the {net} bump at {bump} lies on no pin shape")
            ports[net].append((bump, pieces))
    return die, straps, ports


def inside(point, box, margin=1e-6):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def subtract_along(strap, pieces):
    """What is left of a strap once the given lengths of it are taken out."""
    upright = strap[3] - strap[1] >= strap[2] - strap[0]
    axis = (1, 3) if upright else (0, 2)
    cuts = sorted((piece[axis[0]], piece[axis[1]]) for piece in pieces)
    left, start = [], strap[axis[0]]
    for low, high in cuts:
        if low > start:
            left.append((start, low))
        start = max(start, high)
    if strap[axis[1]] > start:
        left.append((start, strap[axis[1]]))
    rectangles = []
    for low, high in left:
        if high - low > 1e-3:
            box = list(strap)
            box[axis[0]], box[axis[1]] = low, high
            rectangles.append(box)
    return rectangles


def lef_rect(box):
    return "RECT " + " ".join(f"{value:.3f}" for value in box) + " ;"


def write_lef(arguments):
    _, pins = read_def_pins(arguments.layout)
    die, straps, ports = bump_ports(arguments.layout)
    if die[:2] != [0.0, 0.0]:
        fail(f"the die of {arguments.layout} does not start at the origin")
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {DESIGN}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {DESIGN} 0 0 ;",
             f"  SIZE {die[2]:.3f} BY {die[3]:.3f} ;"]

    # Write the signal pins as the layout places them
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction'].upper()} ;", f"    USE {pin['use']} ;",
                  "    PORT", f"      LAYER {pin['layer']} ;", f"        {lef_rect(pin['rect'])}", "    END",
                  f"  END {pin['name']}"]

    # Write the supply pins where the bumps land, one port a bump
    for net, bumps in ports.items():
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {SUPPLY_USE[net]} ;"]
        for bump, pieces in bumps:
            lines += [f"    # bump at ({bump[0]:.3f}, {bump[1]:.3f})", "    PORT",
                      f"      LAYER {power_sources.LAYER} ;"]
            lines += [f"        {lef_rect(piece)}" for piece in pieces]
            lines.append("    END")
        lines.append(f"  END {net}")

    # Block the signal layers and M8 whole, and M9 wherever a strap is no pin
    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        lines += [f"    LAYER {layer} ;", f"      {lef_rect(die)}"]
    lines.append(f"    LAYER {power_sources.LAYER} ;")
    for net in ports:
        taken = [piece for _, pieces in ports[net] for piece in pieces]
        for strap in straps[net]:
            lines += [f"      {lef_rect(box)}" for box in subtract_along(strap, [piece for piece in taken
                                                                              if overlaps(piece, strap)])]
    lines += ["  END", f"END {DESIGN}", "", "END LIBRARY"]
    arguments.out.write_text("\n".join(lines) + "\n")
    note(f"wrote {arguments.out}: {len(pins)} signal pins, "
         + ", ".join(f"{net} at {len(bumps)} bumps" for net, bumps in ports.items()))
    check_lef(arguments)
    if arguments.tech:
        read_back_lef(arguments.tech, arguments.out)


def read_back_lef(tech, path):
    """Read the abstract in a fresh layout session, which must take it without a warning."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_lef {tech}\nread_lef {path}\n"
                     f"set master [[ord::get_db] findMaster {DESIGN}]\n"
                     "puts \"read-back: [llength [$master getMTerms]] pins, "
                     "[llength [$master getObstructions]] obstructions\"\n")
    try:
        run = subprocess.run(["openroad", "-no_splash", "-exit", script.name], capture_output=True, text=True,
                             timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot read {path} back: {error}")
    finally:
        Path(script.name).unlink()
    output = run.stdout + run.stderr
    found = re.search(r"read-back: (\d+) pins, (\d+) obstructions", output)
    if run.returncode != 0 or not found or re.search(r"\[(WARNING|ERROR)", output):
        fail(f"reading {path} back failed (status {run.returncode}): {output.strip()[-400:]}")
    note(f"{path.name} reads back: {found.group(1)} pins, {found.group(2)} obstructions")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_lef(path):
    """Size, pins with their direction, use and ports of (layer, rectangle), and obstructions of a one-macro LEF."""
    if not path.is_file():
        fail(f"no abstract {path}")
    size, pins, obstructions = None, {}, {}
    pin, port, layer, in_obstructions = None, None, None, False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = [float(words[1]), float(words[3])]
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "ports": []})
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT" and pin is not None:
            port = []
            pin["ports"].append(port)
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = [float(value) for value in words[-4:]]
            if in_obstructions:
                obstructions.setdefault(layer, []).append(box)
            elif port is not None:
                port.append((layer, box))
            else:
                raise ValueError(f"{path}:{number}: a rectangle outside a port or obstruction")
        elif keyword == "END" and len(words) == 1:
            if in_obstructions:
                in_obstructions = False
            port = None
        elif keyword == "END" and pin is not None and words[1] in pins:
            pin = None
    return size, pins, obstructions


def same_box(first, second, tolerance=0.0015):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def check_lef(arguments):
    """Hold the abstract to the final DEF, to the layout's own abstract, and to the sign-off bump lattice."""
    try:
        size, pins, obstructions = read_lef(arguments.out)
    except (ValueError, IndexError) as error:
        fail(f"cannot read {arguments.out}: {error}")
    die, layout_pins = read_def_pins(arguments.layout)
    faults = []
    if size is None or not same_box(size, [die[2] - die[0], die[3] - die[1]]):
        faults.append(f"size {size} is not the die {die}")

    # Compare the signal pins with the DEF
    for pin in layout_pins:
        found = pins.get(pin["name"])
        shapes = [shape for port in found["ports"] for shape in port] if found else []
        if not found:
            faults.append(f"pin {pin['name']} is missing")
        elif found["direction"] != pin["direction"].upper():
            faults.append(f"pin {pin['name']} is {found['direction']}, the DEF has {pin['direction']}")
        elif len(shapes) != 1 or shapes[0][0] != pin["layer"] or not same_box(shapes[0][1], pin["rect"]):
            faults.append(f"pin {pin['name']} has {shapes}, the DEF has {pin['layer']} {pin['rect']}")
    extra = set(pins) - {pin["name"] for pin in layout_pins} - set(SUPPLY_USE)
    if extra:
        faults.append(f"{len(extra)} pins are not in the DEF, such as {sorted(extra)[0]}")

    # Compare them with the layout's own abstract
    if arguments.abstract:
        try:
            _, tool_pins, _ = read_lef(arguments.abstract)
        except (ValueError, IndexError) as error:
            fail(f"cannot read {arguments.abstract}: {error}")
        differ = [name for name, pin in tool_pins.items() if name not in SUPPLY_USE
                  and (name not in pins or [(layer, [round(v, 3) for v in box]) for port in pin["ports"]
                                            for layer, box in port]
                       != [(layer, [round(v, 3) for v in box]) for port in pins[name]["ports"] for layer, box in port])]
        if differ:
            faults.append(f"{len(differ)} signal pins differ from {arguments.abstract.name}, such as {differ[0]}")

    # Find a supply pin under every bump of the lattice
    _, straps, ports = bump_ports(arguments.layout)
    for net, bumps in ports.items():
        found = pins.get(net)
        if not found or found["use"] != SUPPLY_USE[net]:
            faults.append(f"no {SUPPLY_USE[net].lower()} pin {net}")
            continue
        shapes = [shape for port in found["ports"] for shape in port]
        wrong = [shape for shape in shapes if shape[0] != power_sources.LAYER
                 or not any(inside(shape[1][:2], strap) and inside(shape[1][2:], strap) for strap in straps[net])]
        if wrong:
            faults.append(f"{net} has {len(wrong)} shapes off its {power_sources.LAYER} straps, such as {wrong[0]}")
        for bump, pieces in bumps:
            if not any(same_box(shape[1], piece) for piece in pieces for shape in shapes):
                faults.append(f"{net} has no pin under its bump at ({bump[0]:.3f}, {bump[1]:.3f})")
        if len(found["ports"]) != len(bumps):
            faults.append(f"{net} has {len(found['ports'])} ports for {len(bumps)} bumps")

    # Find the obstructions over the whole die
    for layer in OBSTRUCTED_LAYERS:
        if not any(same_box(box, die) for box in obstructions.get(layer, [])):
            faults.append(f"no obstruction of the whole die on {layer}")
    if faults:
        for fault in faults[:10]:
            print(f"handoff: {arguments.out.name}: {fault}", flush=True)
        fail(f"{arguments.out} disagrees with the layout ({len(faults)} found)")
    note(f"{arguments.out.name} agrees with {arguments.layout.name}: {len(layout_pins)} signal pins, "
         + ", ".join(f"{net} on {power_sources.LAYER} at {len(bumps)} bumps of a {power_sources.PITCH:g} um lattice"
                     for net, bumps in ports.items())
         + f", obstructions on {', '.join(OBSTRUCTED_LAYERS)} and the {power_sources.LAYER} straps outside the pads")


# Constraints of each mode

SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_groups", "set_clock_latency", "set_input_delay", "set_output_delay",
                "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
                "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition", "set_max_transition",
                "set_max_capacitance", "set_max_fanout", "set_units", "set_disable_timing", "set_clock_transition",
                "set_sense", "set_clock_sense", "set_ideal_network", "set_max_area", "set_operating_conditions",
                "set_wire_load_model", "set_wire_load_mode"}


def sdc_statements(path):
    """The SDC's statements, continuation lines joined and comments dropped."""
    statements, pending = [], ""
    for line in path.read_text().splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        statement = (pending + line).strip()
        pending = ""
        if statement:
            statements.append(statement)
    return statements


def check_sdc(arguments):
    """A mode's SDC must stand alone: plain SDC commands only, read back without a warning, with every budget."""
    path = arguments.sdc
    if not path.is_file():
        fail(f"no SDC {path}")
    statements = sdc_statements(path)
    unknown = sorted({statement.split()[0] for statement in statements} - SDC_COMMANDS)
    if unknown:
        fail(f"{path} uses {', '.join(unknown[:6])}, which no other reader has, so it does not stand alone")
    counts = {}
    for statement in statements:
        counts[statement.split()[0]] = counts.get(statement.split()[0], 0) + 1
    if not counts.get("create_clock"):
        fail(f"{path} creates no clock")

    # Find every data port's budget
    directions = {pin["name"]: pin["direction"] for pin in read_def_pins(arguments.layout)[1]}
    budgets = {}
    for statement in statements:
        command = statement.split()[0]
        if command not in ("set_input_delay", "set_output_delay"):
            continue
        if " -min" in statement and " -max" not in statement:
            continue
        delay = re.search(r"^\S+\s+(-?[\d.]+)", statement)
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", statement)
        for port in re.findall(r"\[get_ports \{([^}]+)\}\]", statement):
            for name in port.split():
                budgets[name] = (float(delay.group(1)), clock.group(1) if clock else "")
    unbudgeted = [port for port in directions if port not in budgets
                  and port not in CLOCK_PORTS | STATIC_PORTS | RESET_PORTS]
    if unbudgeted:
        fail(f"{path}: {len(unbudgeted)} ports have no budget, such as {', '.join(sorted(unbudgeted)[:4])}")
    summary = {}
    for port, (delay, clock) in budgets.items():
        key = (port_class(port), directions.get(port, "?"))
        summary.setdefault(key, set()).add((delay, clock))

    # Take the read-back from a fresh session
    if not arguments.log.is_file():
        fail(f"no read-back log {arguments.log}")
    log = arguments.log.read_text(errors="replace")
    complaints = [line for line in log.splitlines() if re.search(r"\b(WARNING|ERROR|Warning|Error)\b", line)]

    # Set aside the fill, tap and decap cells, which have a layout view and no timing view
    physical = [line for line in complaints if "ORD-2011" in line and "has no liberty cell" in line]
    complaints = [line for line in complaints if line not in physical]
    if complaints:
        fail(f"reading {path.name} back gave {len(complaints)} warnings or errors, such as: {complaints[0].strip()}")
    read_back = re.search(r"^handoff: read back .*$", log, re.M)
    if not read_back:
        fail(f"{arguments.log} does not show that {path.name} was read back")
    note(f"{path.name}: read back with no warning but {len(physical)} on cells without a timing view")
    note(f"{path.name}: {len(statements)} statements, {counts.get('create_clock', 0)} clocks and "
         f"{counts.get('create_generated_clock', 0)} generated clocks, {len(budgets)} port budgets")
    for (group, direction), values in sorted(summary.items()):
        text = ", ".join(f"{delay:g} ps on {clock}" for delay, clock in sorted(values, key=lambda value: value[1]))
        note(f"{path.name}: {group} ({direction}) {text}")


# Scan chains and stagger groups

CLOCK_THROUGH = {"GCLK", "Y"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|fake)")


def read_netlist(path):
    """Each instance's master and connections, and the instances on each net, from a flat netlist."""
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    instances, loads = {}, {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        fail(f"no instances found in {path}")
    return instances, loads


def clocked_flops(netlist, gate):
    """The flops whose clock pin a clock gate's output reaches through buffers, inverters, gates and muxes."""
    instances, loads = netlist
    if gate not in instances or not instances[gate][0].startswith("ICG"):
        return None
    flops, seen, nets = set(), set(), [instances[gate][1].get("GCLK", "")]
    while nets:
        net = nets.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if SEQUENTIAL.match(master):
                if pin == "CLK":
                    flops.add(name)
            elif not master.startswith("ICG") or pin == "CLK":
                nets += [pins[out] for out in CLOCK_THROUGH if out in pins and pins[out] != net]
    return flops


def read_chain_file(path):
    """Chains as [index, group, scan_in, scan_out, length, flops], and the group lines if the file has them."""
    if not path.is_file():
        fail(f"no chain file {path}")
    chains, groups = [], {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 6:
            chains.append([int(fields[1]), int(fields[2]), fields[3], fields[4], int(fields[5]), []])
        elif fields[0] == "group" and len(fields) >= 6:
            groups[int(fields[1])] = {"clock": fields[2], "gate": fields[3], "phase": float(fields[4]),
                                      "period": float(fields[5]), "chains": [int(value) for value in fields[6:]]}
        elif chains and len(fields) == 1:
            chains[-1][5].append(fields[0])
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    return chains, groups


def check_chains(chains, groups, netlist, path):
    """Faults of a chain definition against the netlist: counts, lengths, balance, groups and their gates."""
    faults = []
    if [chain[0] for chain in chains] != list(range(CHAINS)):
        faults.append(f"{path} lists chains {[chain[0] for chain in chains]}, not 0 to {CHAINS - 1}")
    for index, group, scan_in, scan_out, length, flops in chains:
        if len(flops) != length:
            faults.append(f"chain {index} gives length {length} and lists {len(flops)} flops")
        if (scan_in, scan_out) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            faults.append(f"chain {index} runs from {scan_in} to {scan_out}")
        if not 0 <= group < GROUPS:
            faults.append(f"chain {index} is in group {group}, outside 0 to {GROUPS - 1}")
    lengths = [chain[4] for chain in chains] or [0]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(1, min(lengths))
    if spread > CHAIN_SPREAD_MAX_PCT:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} spread {spread:.1f}%")
    every = [flop for chain in chains for flop in chain[5]]
    if len(set(every)) != len(every):
        faults.append(f"{len(every) - len(set(every))} flops stand in two places")
    instances = netlist[0]
    absent = [flop for flop in every if flop not in instances]
    if absent:
        faults.append(f"{len(absent)} chain flops are not in the netlist, such as {absent[0]}")

    # Hold the groups to their gates
    if groups:
        if sorted(groups) != list(range(GROUPS)):
            faults.append(f"{path} lists groups {sorted(groups)}, not 0 to {GROUPS - 1}")
        for group, line in sorted(groups.items()):
            members = [chain[0] for chain in chains if chain[1] == group]
            if line["chains"] != members:
                faults.append(f"group {group} lists chains {line['chains']}, the chain lines give {members}")
            if (abs(line["phase"] - group * SHIFT_PERIOD_NS) > 1e-6
                    or abs(line["period"] - GROUPS * SHIFT_PERIOD_NS) > 1e-6):
                faults.append(f"group {group} has phase {line['phase']} and period {line['period']} ns")
            gate_flops = [clocked_flops(netlist, gate) for gate in line["gate"].split(",")]
            if None in gate_flops:
                faults.append(f"group {group}'s gates {line['gate']} hold one that is no clock gate of the netlist")
                continue
            reached = set().union(*gate_flops)
            stray = [flop for chain in chains if chain[1] == group for flop in chain[5] if flop not in reached]
            foreign = [flop for chain in chains if chain[1] != group for flop in chain[5] if flop in reached]
            if stray:
                faults.append(f"{len(stray)} flops of group {group} are not clocked by {line['gate']}, "
                              f"such as {stray[0]}")
            if foreign:
                faults.append(f"{line['gate']} clocks {len(foreign)} flops of other groups, such as {foreign[0]}")
    return faults


def root_gates(chains, netlist):
    """The clock gates of each group that take the ungated clock, reach flops of that group alone, and together reach
    every flop of the group's chains: the root gate, and its clones in the designed clock distribution."""
    instances, loads = netlist
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in CLOCK_THROUGH:
            if pin in pins:
                drivers[pins[pin]] = name
    members = {group: {flop for chain in chains if chain[1] == group for flop in chain[5]} for group in range(GROUPS)}
    found = {group: [] for group in range(GROUPS)}
    for name, (master, pins) in instances.items():
        if not master.startswith("ICG"):
            continue

        # Skip a gate whose clock comes from another gate or a mux
        net, ungated = pins.get("CLK", ""), True
        while net in drivers:
            driver_master, driver_pins = instances[drivers[net]]
            if not re.match(r"^(BUF|INV|HB)", driver_master):
                ungated = False
                break
            net = driver_pins.get("A", "")
        if not ungated:
            continue
        reached = clocked_flops(netlist, name)
        for group, flops in members.items():
            others = [other for key, other in members.items() if key != group]
            if reached & flops and not any(reached & other for other in others):
                found[group].append(name)
    for group, gates in found.items():
        covered = set().union(*(clocked_flops(netlist, gate) for gate in gates))
        if not gates or not members[group] <= covered:
            fail(f"group {group} has {len(gates)} root clock gates, which clock {len(members[group] & covered)} of its "
                 f"{len(members[group])} chain flops and no others: {gates[:4]}")
    return {group: sorted(gates) for group, gates in found.items()}


def write_chains(arguments):
    chains, _ = read_chain_file(arguments.chains)
    netlist = read_netlist(arguments.netlist)
    gates = root_gates(chains, netlist)
    lines = [f"# Scan chains and stagger groups of {DESIGN}",
             f"# In shift, clk runs at a period of {SHIFT_PERIOD_NS:g} ns and each group's root clock gates pass "
             f"every {GROUPS}th edge,",
             f"# so group k is clocked at k x {SHIFT_PERIOD_NS:g} ns in every {GROUPS * SHIFT_PERIOD_NS:g} ns.",
             "# group <k> <clock> <root clock gates, comma-separated> <phase ns> <period ns> <chains>",
             "# chain <index> <group> <scan_in> <scan_out> <length>,",
             "# then its flops in shift order, from scan_in to scan_out",
             "# Every scan flop takes SI and drives QN, so each flop inverts the shifted bit."]
    for group in range(GROUPS):
        members = [str(chain[0]) for chain in chains if chain[1] == group]
        lines.append(f"group {group} shift_g{group} {','.join(gates[group])} {group * SHIFT_PERIOD_NS:.2f} "
                     f"{GROUPS * SHIFT_PERIOD_NS:.2f} " + " ".join(members))
    for index, group, scan_in, scan_out, length, flops in chains:
        lines.append(f"chain {index} {group} {scan_in} {scan_out} {length}")
        lines += flops
    arguments.out.write_text("\n".join(lines) + "\n")

    # Read the file back as its users do
    chains, groups = read_chain_file(arguments.out)
    faults = check_chains(chains, groups, netlist, arguments.out)
    if faults:
        for fault in faults[:10]:
            print(f"handoff: {fault}", flush=True)
        fail(f"{arguments.out} disagrees with {arguments.netlist.name} ({len(faults)} found)")
    lengths = [chain[4] for chain in chains]
    note(f"wrote {arguments.out}: {len(chains)} chains in {GROUPS} groups, {sum(lengths)} flops, "
         f"{min(lengths)} to {max(lengths)} a chain; each group's flops are clocked by its gate alone")
    for group, line in sorted(groups.items()):
        note(f"group {group}: {line['gate']}, phase {line['phase']:.2f} ns, chains "
             f"{' '.join(str(chain) for chain in line['chains'])}")


# Spare cells

SPARE_BUCKET_UM = 10.0


def read_spare_list(path):
    """The spares that the flow's spare stage made, as name: (master, cluster)."""
    if not path.is_file():
        fail(f"no spare list {path}")
    spares = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] in ("#", "cluster"):
            continue
        if fields[0] != "spare" or len(fields) != 4:
            fail(f"{path}:{number}: cannot read '{line}'")
        spares[fields[1]] = (fields[2], int(fields[3]))
    if not spares:
        fail(f"{path} lists no spares")
    return spares


def nearest(buckets, x, y):
    """The nearest item (x, y, payload) of a bucketed set to a point, searched ring by ring."""
    column, row = int(x // SPARE_BUCKET_UM), int(y // SPARE_BUCKET_UM)
    best, best_distance = None, float("inf")
    for ring in range(1000):
        if best is not None and (ring - 1) * SPARE_BUCKET_UM > best_distance:
            break
        for key in {(column + dx, row + dy) for dx in range(-ring, ring + 1) for dy in (-ring, ring)} | \
                   {(column + dx, row + dy) for dx in (-ring, ring) for dy in range(-ring, ring + 1)}:
            for item in buckets.get(key, []):
                distance = abs(item[0] - x) + abs(item[1] - y)
                if distance < best_distance:
                    best, best_distance = item, distance
    return best


def write_spares(arguments):
    try:
        instances, loads, places, _ = spare_cells.read_def(arguments.layout)
    except spare_cells.LayoutError as error:
        fail(str(error))
    flow = read_spare_list(arguments.flow)
    chains, _ = read_chain_file(arguments.chains)

    # Hold the layout's spares to the flow's
    found = {name for name in instances if name.startswith(arguments.prefix)}
    missing = sorted(set(flow) - found)
    unknown = sorted(found - set(flow))
    changed = sorted(name for name in set(flow) & found if instances[name][0] != flow[name][0])
    unplaced = sorted(name for name in found if name not in places)
    note(f"{arguments.layout.name} holds {len(found)} spares, the flow's spare stage made {len(flow)}")
    if len(found) != len(flow) or missing or unknown or changed or unplaced:
        for label, names in (("missing", missing), ("not made by the spare stage", unknown),
                             ("of another master", changed), ("not placed", unplaced)):
            if names:
                print(f"handoff: {len(names)} spares {label}, such as {names[0]}", flush=True)
        fail(f"the layout holds {len(found)} spares, the flow made {len(flow)}")

    # Find the group and clock leaf of the nearest chained flop
    buckets = {}
    for _, group, _, _, _, flops in chains:
        for flop in flops:
            if flop not in places or flop not in instances:
                fail(f"chain flop {flop} is not placed in {arguments.layout.name}")
            x, y, _ = places[flop]
            leaf = instances[flop][1].get("CLK", "")
            buckets.setdefault((int(x // SPARE_BUCKET_UM), int(y // SPARE_BUCKET_UM)), []).append((x, y, group, leaf))
    if not buckets:
        fail(f"{arguments.chains} lists no chained flops")
    lines = [f"# Spare cells of {DESIGN}, from the final layout",
             f"# Every spare carries the prefix {arguments.prefix}. Unused, its inputs are tied to its cluster's "
             "tie cells, its outputs are open,",
             "# and a spare flop's clock pin is tied low.",
             "# <instance> <master> <x um> <y um> <cluster> <group> <clock leaf net> <free or used>, at the cell's "
             "lower-left corner",
             "# A flop there would join the chains of the group, and hang on the clock leaf, of the nearest "
             "chained flop."]
    in_use = 0
    for name in sorted(found, key=lambda name: (flow[name][1], name)):
        master, cluster = flow[name]
        x, y, _ = places[name]
        _, _, group, leaf = nearest(buckets, x, y)
        used = not spare_cells.unused_spare(name, instances, loads, arguments.prefix)
        lines.append(f"{name} {master} {x:.3f} {y:.3f} {cluster} {group} {leaf} {'used' if used else 'free'}")
        in_use += used
    arguments.out.write_text("\n".join(lines) + "\n")
    clusters = len({cluster for _, cluster in flow.values()})
    note(f"wrote {arguments.out}: {len(found)} spares in {clusters} clusters, {in_use} of them in use")


# Pin orders

def read_def_pins(path):
    """Die in microns, and each signal pin's direction, use, layer, rectangle and centre."""
    if not path.is_file():
        fail(f"no layout {path}")
    units, die, pins = None, None, []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in (min(values[0::2]), min(values[1::2]), max(values[0::2]),
                                                   max(values[1::2]))]
            elif line.startswith("PINS"):
                break
        text = []
        for line in stream:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None or die is None or not text:
        fail(f"{path} gives no units, die or pins")
    for entry in " ".join(text).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or "+ USE SIGNAL" not in entry and "+ USE CLOCK" not in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            fail(f"{path}: pin {name.group(1)} has {len(shapes)} shapes and {'a' if place else 'no'} place")
        layer, *corners = shapes[0]
        origin = (float(place.group(1)), float(place.group(2)))
        rect = [value / units for value in pin_rectangle([float(value) for value in corners], origin, place.group(3))]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pins.append({"name": name.group(1), "direction": direction.group(1).lower() if direction else "-",
                     "use": "CLOCK" if "+ USE CLOCK" in entry else "SIGNAL", "layer": layer, "rect": rect,
                     "x": (rect[0] + rect[2]) / 2, "y": (rect[1] + rect[3]) / 2})
    return die, pins


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                 "north": die[3] - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_BAND_UM else "inside"


def write_pins(arguments):
    die, pins = read_def_pins(arguments.layout)
    edges = {}
    for pin in pins:
        edges.setdefault(edge_of(pin, die), []).append(pin)
    if "inside" in edges:
        fail(f"{len(edges['inside'])} pins lie off every edge, such as {edges['inside'][0]['name']}")

    # Hold the through-bus to its edges, each bit straight across
    for prefix, edge in (("cap_in_", "west"), ("cap_out_", "east")):
        stray = [pin["name"] for side, found in edges.items() for pin in found
                 if pin["name"].startswith(prefix) and side != edge]
        if stray:
            fail(f"{len(stray)} {prefix}* pins are off the {edge} edge, such as {stray[0]}")
    by_name = {pin["name"]: pin for pin in pins}
    crooked = [name for name in by_name if name.startswith("cap_in_")
               and (abs(by_name[name]["y"] - by_name["cap_out_" + name[7:]]["y"]) > 1e-3
                    or by_name[name]["layer"] != by_name["cap_out_" + name[7:]]["layer"])]
    if crooked:
        fail(f"{len(crooked)} through-bus bits leave on another track or layer than they enter, such as {crooked[0]}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for edge, order in (("west", "south to north"), ("east", "south to north"), ("north", "west to east"),
                        ("south", "west to east")):
        found = sorted(edges.get(edge, []), key=lambda pin: (pin["y"], pin["x"]) if edge in ("west", "east")
                       else (pin["x"], pin["y"]))
        if not found:
            fail(f"no pin on the {edge} edge")
        path = arguments.out / f"pins_{edge}.txt"
        lines = [f"# Pins of {DESIGN} on the {edge} edge, {order}",
                 f"# die ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um",
                 "# <position> <pin> <direction> <layer> <x um> <y um>, at the pin's centre"]
        lines += [f"{index} {pin['name']} {pin['direction']} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}"
                  for index, pin in enumerate(found)]
        path.write_text("\n".join(lines) + "\n")
        layers = sorted({pin["layer"] for pin in found})
        note(f"wrote {path}: {len(found)} pins on {', '.join(layers)}, "
             f"{found[0]['name']} first and {found[-1]['name']} last")
    note(f"every through-bus bit leaves the east edge on the track and layer on which it enters the west edge")


# IR maps

CAPTION_INK = (0, 0, 0)
CAPTION_PAPER = (255, 255, 255)
MARKER_ARM = 7


def map_pixels(points, die, limit):
    """Worst drop in each square micron of the die, north up, each square drawn as SCALE pixels a side."""
    scale, bin_um = shift_ir_report.SCALE, shift_ir_report.BIN_UM
    columns = max(1, int((die[2] - die[0]) / bin_um) + 1)
    rows = max(1, int((die[3] - die[1]) / bin_um) + 1)
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = min(columns - 1, max(0, int((x - die[0]) / bin_um)))
        row = min(rows - 1, max(0, int((die[3] - y) / bin_um)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    pixels = []
    for line in worst:
        scaled = [pixel for value in line
                  for pixel in [(60, 60, 60) if value is None else shift_ir_report.colour(value / limit)] * scale]
        pixels += [list(scaled) for _ in range(scale)]
    return pixels


def mark(pixels, x, y, die):
    """Draw a cross over the worst point, black with a white rim."""
    scale, bin_um = shift_ir_report.SCALE, shift_ir_report.BIN_UM
    column = int((x - die[0]) / bin_um) * scale + scale // 2
    row = int((die[3] - y) / bin_um) * scale + scale // 2
    for ink, width in (((255, 255, 255), 1), ((0, 0, 0), 0)):
        for offset in range(-MARKER_ARM, MARKER_ARM + 1):
            for across in range(-width, width + 1):
                for r, c in ((row + across, column + offset), (row + offset, column + across)):
                    if 0 <= r < len(pixels) and 0 <= c < len(pixels[0]):
                        pixels[r][c] = ink


def caption(lines, width):
    """Rows of pixels with the lines of text in the kit-independent default font of the layout library."""
    import klayout.db
    generator = klayout.db.TextGenerator.default_generator()
    texts = [generator.text(line, 0.001) for line in lines]
    widest = max(text.bbox().width() for text in texts)
    pixel = max(60, int(widest / (width - 12)) + 1)
    rows = []
    for text in texts:
        columns, height = width, int(900 / pixel) + 3
        grid = text.rasterize(klayout.db.Point(-6 * pixel, -150 - pixel), klayout.db.Vector(pixel, pixel),
                              columns, height)
        for row in reversed(range(height)):
            rows.append([CAPTION_INK if grid[row][column] > 0.4 * pixel * pixel else CAPTION_PAPER
                         for column in range(columns)])
    return rows


def draw(path, points, die, limit, lines):
    x, y, drop, _ = max(points, key=lambda point: point[2])
    pixels = map_pixels(points, die, limit)
    mark(pixels, x, y, die)
    pixels += caption(lines, len(pixels[0]))
    shift_ir_report.write_png(path, len(pixels[0]), len(pixels), pixels)


def total_power_mw(log):
    found = re.search(r"Total power\s*:\s*([\d.eE+-]+)\s*W", log.read_text()) if log.is_file() else None
    if not found:
        fail(f"{log} gives no total power")
    return 1e3 * float(found.group(1))


def write_ir_maps(arguments):
    for name, run in (("sign-off run", arguments.signoff_run), ("layout run", arguments.layout_run)):
        if not run.strip():
            fail(f"name the {name} whose figures the maps carry (HANDOFF_SIGNOFF_RUN and HANDOFF_RUN)")
    die, _ = read_def_pins(arguments.layout)
    supply = shift_ir_report.SUPPLY
    limits = tomllib.loads(arguments.limits.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        fail(f"{arguments.limits} gives no ir_drop_pct")
    arguments.out.mkdir(parents=True, exist_ok=True)
    table = []

    # Draw the functional maps from the sign-off run's pin voltages
    for rail in shift_ir_report.RAILS:
        source = arguments.ir / f"{rail}.voltage.csv"
        if not source.is_file():
            fail(f"no functional drop of {rail}: {source} is missing, so the sign-off IR check has not run")
        points = shift_ir_report.read_drops(source, rail)
        power = total_power_mw(arguments.ir / f"{rail}.log")
        table.append(("func", "-", rail, power, points, limits["ir_drop_pct"],
                      f"sign-off run {arguments.signoff_run} on layout run {arguments.layout_run}",
                      arguments.out / f"ir_func_{rail}.png", f"FUNCTIONAL WORKLOAD, {rail}"))

    # Draw each shift window's maps from the shift-window check
    windows = {int(row["group"]): row for row in shift_ir_report.read_csv(arguments.shift / "windows.csv")}
    if sorted(windows) != list(range(GROUPS)):
        fail(f"{arguments.shift / 'windows.csv'} does not hold the {GROUPS} groups")
    for group in range(GROUPS):
        if windows[group].get("parasitics") != "extracted":
            fail(f"the shift window of group {group} was computed on {windows[group].get('parasitics')} wires")
        for rail in shift_ir_report.RAILS:
            points = shift_ir_report.read_drops(arguments.shift / f"group_{group}_{rail}.csv", rail)
            table.append(("shift", group, rail, float(windows[group]["power_mw"]), points, shift_ir_report.LIMIT_PCT,
                          f"shift-window check on layout run {arguments.layout_run}",
                          arguments.out / f"ir_shift_group_{group}_{rail}.png",
                          f"SHIFT WINDOW OF GROUP {group}, {rail}"))

    lines = [f"# Static IR drop maps of {DESIGN}, {supply:g} V supply",
             "# <map> <mode> <group> <rail> <power mW> <worst mV> <worst %> <limit %> <x um> <y um> <instance> <run>"]
    for mode, group, rail, power, points, limit_pct, run, image, title in table:
        x, y, drop, instance = max(points, key=lambda point: point[2])
        percent = 100 * drop / supply
        draw(image, points, die, supply * limit_pct / 100, [
            f"{title}, {power:.1f} MILLIWATTS", run.upper(),
            f"WORST {percent:.2f}% ({1e3 * drop:.2f} MILLIVOLTS) AT ({x:.1f}, {y:.1f}) UM",
            f"RED AT THE {limit_pct:g}% LIMIT, WHITE ABOVE, CROSS AT THE WORST"])
        lines.append(f"{image.name} {mode} {group} {rail} {power:.2f} {1e3 * drop:.2f} {percent:.2f} {limit_pct:g} "
                     f"{x:.2f} {y:.2f} {instance.replace(chr(92), '')} {run.replace(' ', '_')}")
        note(f"wrote {image.name}: worst {1e3 * drop:.2f} mV ({percent:.2f}%, limit {limit_pct:g}%) at "
             f"({x:.1f}, {y:.1f}), {run}")
    (arguments.out / "ir_maps.txt").write_text("\n".join(lines) + "\n")
    note(f"wrote {arguments.out / 'ir_maps.txt'}: {len(table)} maps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty", help="read both timing views back, hold them to the ports, compare them")
    liberty.add_argument("--slow", required=True, type=Path)
    liberty.add_argument("--fast", required=True, type=Path)
    liberty.add_argument("--layout", required=True, type=Path, help="final DEF, for the ports")
    liberty.add_argument("--show", default="out_tvalid", help="output whose arcs are printed")
    gds = commands.add_parser("gds", help="check that the GDS is the one that sign-off judged")
    gds.add_argument("--gds", required=True, type=Path)
    gds.add_argument("--report", required=True, type=Path, help="report.json of the sign-off run")
    gds.add_argument("--macros", nargs="+", default=["fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"])
    lef = commands.add_parser("lef", help="write the abstract from the final DEF and check it")
    lef.add_argument("--layout", required=True, type=Path)
    lef.add_argument("--abstract", type=Path, help="the layout's own abstract, whose signal pins must agree")
    lef.add_argument("--tech", type=Path, help="technology LEF, to read the abstract back")
    lef.add_argument("--out", required=True, type=Path)
    check = commands.add_parser("check-lef", help="hold an abstract to the final DEF and the bump lattice")
    check.add_argument("--layout", required=True, type=Path)
    check.add_argument("--abstract", type=Path)
    check.add_argument("--lef", dest="out", required=True, type=Path)
    sdc = commands.add_parser("sdc", help="check that a mode's SDC stands alone and holds every port budget")
    sdc.add_argument("--sdc", required=True, type=Path)
    sdc.add_argument("--layout", required=True, type=Path)
    sdc.add_argument("--log", required=True, type=Path, help="log of the session that read the SDC back")
    chains = commands.add_parser("chains", help="write the chain and stagger-group definition")
    chains.add_argument("--chains", required=True, type=Path)
    chains.add_argument("--netlist", required=True, type=Path)
    chains.add_argument("--out", required=True, type=Path)
    spares = commands.add_parser("spares", help="write the spare list and hold it to the flow's")
    spares.add_argument("--layout", required=True, type=Path)
    spares.add_argument("--flow", required=True, type=Path, help="spare list of the flow's spare stage")
    spares.add_argument("--chains", required=True, type=Path)
    spares.add_argument("--prefix", required=True)
    spares.add_argument("--out", required=True, type=Path)
    pins = commands.add_parser("pins", help="write the pin order of each edge")
    pins.add_argument("--layout", required=True, type=Path)
    pins.add_argument("--out", required=True, type=Path)
    ir = commands.add_parser("ir", help="draw the functional and shift-window IR maps")
    ir.add_argument("--layout", required=True, type=Path)
    ir.add_argument("--ir", required=True, type=Path, help="folder of the sign-off run's pin voltages")
    ir.add_argument("--shift", required=True, type=Path, help="folder of the shift-window check")
    ir.add_argument("--limits", required=True, type=Path)
    ir.add_argument("--signoff-run", required=True)
    ir.add_argument("--layout-run", required=True)
    ir.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    {"liberty": check_liberty, "gds": check_gds, "lef": write_lef, "check-lef": check_lef, "sdc": check_sdc,
     "chains": write_chains, "spares": write_spares, "pins": write_pins,
     "ir": write_ir_maps}[arguments.command](arguments)


if __name__ == "__main__":
    main()
