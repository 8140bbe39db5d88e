# Spare cells

import re
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLOP = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE")


class LayoutError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Instances as name: (master, {pin: net}), the pins on each net with ports as ("PIN", name), each
    instance's origin and orientation in microns, and the die box."""
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no layout {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and components and nets):
        raise LayoutError(f"{path} lacks its units, die area, components or nets")
    scale = float(units.group(1))
    instances, places = {}, {}
    place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components.group(2), re.M):
        name = plain(name)
        instances[name] = (master, {})
        found = place.search(rest)
        if found:
            places[name] = (int(found.group(1)) / scale, int(found.group(2)) / scale, found.group(3))
    if len(instances) != int(components.group(1)):
        raise LayoutError(f"{path} declares {components.group(1)} components and holds {len(instances)}")
    loads = {}
    statement = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", re.M)
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for net, body in statement.findall(nets.group(2)):
        net = plain(net)
        for owner, pin in connection.findall(body):
            owner = plain(owner)
            loads.setdefault(net, []).append((owner, pin))
            if owner != "PIN":
                if owner not in instances:
                    raise LayoutError(f"{path}: net {net} names {owner}, which is no component")
                instances[owner][1][pin] = net
    box = [int(value) / scale for value in die.groups()]
    return instances, loads, places, box


def verilog_ports(path):
    """Port names of a flat netlist, without their bit ranges."""
    text = Path(path).read_text()
    return set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))


def drives(name, pins, loads, ports=(), besides=None):
    """Whether any output of an instance reaches another pin or a port, pins of instances with the prefix
    besides left out."""
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS or not net:
            continue
        if net.split("[")[0] in ports:
            return True
        for owner, other in loads.get(net, []):
            if owner == "PIN" or ((owner, other) != (name, pin) and not (besides and owner.startswith(besides))):
                return True
    return False


def unused_spare(name, instances, loads, prefix, ports=()):
    """Whether an instance is a spare that no change has put to use: it carries the prefix, drives nothing, and,
    if it is a flop, has its clock pin on a tie cell. A spare tie is in use once it feeds a cell other than the
    spares."""
    if not name.startswith(prefix):
        return False
    master, pins = instances[name]
    if drives(name, pins, loads, ports, prefix if TIE.match(master) else None):
        return False
    if FLOP.match(master):
        drivers = [owner for owner, pin in loads.get(pins.get("CLK", ""), [])
                   if pin in OUTPUT_PINS and owner in instances]
        return any(TIE.match(instances[owner][0]) for owner in drivers)
    return True


def flops_outside_chains(instances, loads, chained, prefix, ports=()):
    """The flops in no chain, as unused spares and others."""
    spares, others = [], []
    for name, (master, _) in instances.items():
        if not FLOP.match(master) or name in chained:
            continue
        if unused_spare(name, instances, loads, prefix, ports):
            spares.append(name)
        else:
            others.append(name)
    return sorted(spares), sorted(others)
