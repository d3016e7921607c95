#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Tile floorplan and scan targets against a placed DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# =============================================================================
# Targets
# =============================================================================

# Specification, sections 4.5, 7.1 and 8.1
DIE_WIDTH_UM = 151.0
DIE_HEIGHT_UM = 125.0
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 5.0
PIN_CHANNEL_UM = 8.0
PIN_CHANNEL_TOLERANCE_UM = 0.5
SCAN_CHAINS = 2
TOP_ROUTING_LAYER = "M6"
PLANE_ORDER = ["x", "r", "p", "w", "s", "z"]
PLANE_ORIENTATIONS = ["FN", "N", "FN", "N", "FN", "N"]
SPINE_PREFIXES = ("plane_", "ctrl_", "scalar_", "psum_", "halo_spine_", "scan_", "rst_n", "clk")
CLOCK_CENTRE_TOLERANCE_UM = 1.0
TRACK_UM = 0.048
BACK_GAP_MAX_UM = 0.2
WIDE_METAL_SPACING_UM = 0.072
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

PLANE_RAM = "fakeram_256x64"
HALO_RAM = "fakeregfile_64x64"


# =============================================================================
# Readers
# =============================================================================

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_name(text):
    return text.replace("\\", "")


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special_layers = set()
        self.wire_layers = set()
        self.read(path)

    def read(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]

        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[def_name(name)] = (master, int(x) / self.units,
                                                   int(y) / self.units, orient)
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    self.components[def_name(match.group(1))] = (match.group(2), None, None, None)

        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match or "USE POWER" in entry or "USE GROUND" in entry:
                continue
            layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            direction = re.search(r"DIRECTION\s+(\S+)", entry)
            pin = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "direction": direction.group(1) if direction else None,
                "box": None,
            }
            if layer and place:
                shape = [int(value) / self.units for value in layer.groups()[1:]]
                pin["box"] = [pin["x"] + shape[0], pin["y"] + shape[1],
                              pin["x"] + shape[2], pin["y"] + shape[3]]
            self.pins[match.group(1)] = pin
        for entry in re.finditer(r"LAYER\s+(\S+)", re.search(r"^PINS.*?^END PINS", text,
                                                             re.S | re.M).group(0)):
            self.special_layers.add(entry.group(1))

        section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
        if section:
            for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     section.group(1)):
                self.blockages.append([int(value) / self.units for value in match.groups()])

        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        if section:
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)):
                self.special_layers.add(match.group(1))

        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
        for entry in section.split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            self.nets[def_name(match.group(1))] = [(def_name(inst), pin) for inst, pin in connections]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                self.wire_layers.add(layer)


# =============================================================================
# Checks
# =============================================================================

def overlaps(box_a, box_b):
    return box_a[0] < box_b[2] and box_b[0] < box_a[2] and box_a[1] < box_b[3] and box_b[1] < box_a[3]


def macro_box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def check_outline(design, settings, problems):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    if abs(width - DIE_WIDTH_UM) > 0.01 or abs(height - DIE_HEIGHT_UM) > 0.01:
        problems.append(f"outline {width:.3f} x {height:.3f} um, planned {DIE_WIDTH_UM} x {DIE_HEIGHT_UM}")
    for key, target in (("die_width", DIE_WIDTH_UM), ("die_height", DIE_HEIGHT_UM),
                        ("target_util_pct", UTILIZATION_PCT), ("pin_channel", PIN_CHANNEL_UM),
                        ("scan_chains", SCAN_CHAINS)):
        if abs(float(settings.get(key, "nan")) - target) > 0.01:
            problems.append(f"setting {key} is {settings.get(key)}, planned {target}")


def check_utilization(design, sizes, problems, figures):
    # The core is the die, less what the rows' grid leaves at two edges.
    core_area = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    used = 0.0
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            problems.append(f"no LEF size for {master} ({name})")
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * used / core_area
    figures["utilization_pct"] = f"{utilization:.1f}"
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"utilization {utilization:.1f}% of the core, planned {UTILIZATION_PCT}% "
                        f"within {UTILIZATION_TOLERANCE_PCT} points")


def find_planes(design, problems):
    planes = []
    for plane in PLANE_ORDER:
        found = [name for name, entry in design.components.items()
                 if entry[0] == PLANE_RAM and f"plane_{plane}" in name]
        if len(found) != 1:
            problems.append(f"plane {plane}: {len(found)} instances of {PLANE_RAM}")
            return None
        planes.append(found[0])
    return planes


def check_macros(design, sizes, settings, problems, figures):
    planes = find_planes(design, problems)
    if not planes:
        return [], None
    boxes = [macro_box(design, sizes, name) for name in planes]
    for index, name in enumerate(planes):
        orient = design.components[name][3]
        if orient != PLANE_ORIENTATIONS[index]:
            problems.append(f"{name} is {orient}, planned {PLANE_ORIENTATIONS[index]}")
        if boxes[index][1] > design.die[1] + 0.001:
            problems.append(f"{name} is not flush with the far edge")
        if index and boxes[index][0] < boxes[index - 1][2] - 0.001:
            problems.append(f"{name} is not east of {planes[index - 1]}")
    if boxes[0][0] > design.die[0] + 0.001:
        problems.append(f"{planes[0]} is not flush with the west edge")

    channels = []
    for left, right in zip(range(0, 6, 2), range(1, 6, 2)):
        channel = [boxes[left][2], boxes[left][1], boxes[right][0], boxes[left][3]]
        width = channel[2] - channel[0]
        figures[f"pin_channel_{PLANE_ORDER[left]}{PLANE_ORDER[right]}_um"] = f"{width:.3f}"
        if abs(width - PIN_CHANNEL_UM) > PIN_CHANNEL_TOLERANCE_UM:
            problems.append(f"pin channel {planes[left]} to {planes[right]} is {width:.3f} um, "
                            f"planned {PIN_CHANNEL_UM}")
        channels.append(channel)
    for right, left in zip(range(1, 5, 2), range(2, 6, 2)):
        gap = boxes[left][0] - boxes[right][2]
        if gap > BACK_GAP_MAX_UM:
            problems.append(f"{planes[right]} and {planes[left]} stand {gap:.3f} um apart, not back to back")
        elif 0 < gap < WIDE_METAL_SPACING_UM:
            problems.append(f"{planes[right]} and {planes[left]} stand {gap:.3f} um apart, under the "
                            f"{WIDE_METAL_SPACING_UM} um that M4 needs beside wide metal")

    halo = [name for name, entry in design.components.items() if entry[0] == HALO_RAM]
    if len(halo) != 1:
        problems.append(f"{len(halo)} instances of {HALO_RAM}")
    else:
        box = macro_box(design, sizes, halo[0])
        if design.die[3] - box[3] > 1.0:
            problems.append(f"{halo[0]} is {design.die[3] - box[3]:.2f} um from the spine edge")
    return channels, boxes[-1][2]


def check_keepouts(design, sizes, channels, problems):
    for channel in channels:
        if not any(block[0] <= channel[0] + 0.001 and block[2] >= channel[2] - 0.001
                   and block[1] <= channel[1] + 0.001 and block[3] >= channel[3] - 0.001
                   for block in design.blockages):
            problems.append(f"pin channel at x {channel[0]:.3f} to {channel[2]:.3f} has no placement blockage")
        for name, (master, x, y, orient) in design.components.items():
            if x is None or master not in sizes or master in (PLANE_RAM, HALO_RAM):
                continue
            box = [x, y, x + sizes[master][0], y + sizes[master][1]]
            if overlaps(box, channel):
                problems.append(f"{name} ({master}) lies in the pin channel at x {channel[0]:.3f}")


def pin_side(design, pin):
    box = pin["box"]
    if box[0] < design.die[0] - 0.001 or box[1] < design.die[1] - 0.001 \
            or box[2] > design.die[2] + 0.001 or box[3] > design.die[3] + 0.001:
        return "outside"
    if box[3] >= design.die[3] - 0.001:
        return "top"
    if box[1] <= design.die[1] + 0.001:
        return "bottom"
    if box[0] <= design.die[0] + 0.001:
        return "left"
    if box[2] >= design.die[2] - 0.001:
        return "right"
    return "inside"


def check_pins(design, row_end, problems):
    for name, pin in design.pins.items():
        if pin["box"] is None:
            problems.append(f"pin {name} is not placed")
            continue
        side = pin_side(design, pin)
        if name.startswith(SPINE_PREFIXES):
            expected = "top"
        elif name.startswith("halo_west_"):
            expected = "left"
        elif name.startswith("halo_east_"):
            expected = "right"
        elif name.startswith("halo_far_"):
            expected = "bottom"
        else:
            problems.append(f"pin {name} belongs to no interface")
            continue
        if side != expected:
            problems.append(f"pin {name} is on the {side} edge, planned {expected}")
        elif expected == "bottom" and row_end is not None and pin["box"][0] < row_end:
            problems.append(f"pin {name} at x {pin['x']:.3f} is not in the strip east of the SRAM row")
        layer = "M5" if expected in ("top", "bottom") else "M4"
        if pin["layer"] != layer:
            problems.append(f"pin {name} is on {pin['layer']}, planned {layer}")

    clock = design.pins.get("clk")
    if clock and clock["x"] is not None:
        middle = (design.die[0] + design.die[2]) / 2
        if abs(clock["x"] - middle) > CLOCK_CENTRE_TOLERANCE_UM:
            problems.append(f"clk at x {clock['x']:.3f} um, planned the middle {middle:.3f}")

    # East and west halo pins face each other across the channel
    for west, east_name in link_pin_pairs():
        east = design.pins.get(east_name)
        west_pin = design.pins.get(west)
        if not east or not west_pin or east["y"] is None or west_pin["y"] is None:
            problems.append(f"missing pin {west} or {east_name}")
            continue
        if abs(east["y"] - west_pin["y"]) > 0.001:
            problems.append(f"{east_name} at y {east['y']:.3f}, {west} at y {west_pin['y']:.3f}")

    # Send and receive pins of a spine or far link bit stand one track apart
    for prefix, axis in (("halo_spine", "x"), ("halo_far", "x")):
        for send, receive in link_bit_pairs(prefix):
            a, b = design.pins.get(send), design.pins.get(receive)
            if not a or not b or a[axis] is None or b[axis] is None:
                problems.append(f"missing pin {send} or {receive}")
                continue
            if abs(abs(a[axis] - b[axis]) - TRACK_UM) > 0.001:
                problems.append(f"{send} and {receive} stand {abs(a[axis] - b[axis]):.3f} um apart, "
                                f"planned one track")


def link_bit_pairs(prefix):
    pairs = [(f"{prefix}_tx_valid", f"{prefix}_rx_valid")]
    pairs += [(f"{prefix}_tx_data[{bit}]", f"{prefix}_rx_data[{bit}]") for bit in range(32)]
    pairs.append((f"{prefix}_tx_credit", f"{prefix}_rx_credit"))
    return pairs


def link_pin_pairs():
    pairs = []
    for send, receive in link_bit_pairs("halo_west"):
        pairs.append((receive, send.replace("halo_west", "halo_east")))
        pairs.append((send, receive.replace("halo_west", "halo_east")))
    return pairs


def check_chains(design, problems, figures):
    scan_flops = {name for name, entry in design.components.items() if entry[0].startswith("SDF")}
    plain_flops = [name for name, entry in design.components.items() if entry[0].startswith("DFF")]
    for name in plain_flops[:10]:
        problems.append(f"{name} is not a scan flop")

    driven_by = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            driven_by.setdefault(net, [])
            if pin in ("QN", "Q"):
                driven_by[net].append(inst)
    net_of_pin = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net

    chained = defaultdict(int)
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = design.pins.get(f"scan_in[{chain}]")
        end = design.pins.get(f"scan_out[{chain}]")
        if not start or not end:
            problems.append(f"scan chain {chain} has no scan_in or scan_out port")
            continue
        net = start["net"]
        length = 0
        last = None
        while True:
            loads = [inst for inst, pin in design.nets.get(net, []) if pin == "SI"]
            if not loads:
                break
            if len(loads) > 1:
                problems.append(f"scan chain {chain} forks at net {net}")
            last = loads[0]
            chained[last] += 1
            length += 1
            if length > len(scan_flops) + 1:
                problems.append(f"scan chain {chain} loops")
                break
            net = net_of_pin.get((last, "QN"))
            if net is None:
                break
        lengths.append(length)
        # The port has a buffer of its own, since the last flop also drives logic
        buffers = [inst for inst, pin in design.nets.get(net, []) if pin == "A"
                   and design.components.get(inst, ("",))[0].startswith("BUF")]
        ends = {net} | {net_of_pin.get((inst, "Y")) for inst in buffers}
        if end["net"] not in ends:
            problems.append(f"scan chain {chain} does not end at scan_out[{chain}]")
        if last and "first_stage" in last:
            problems.append(f"scan chain {chain} ends on the synchroniser stage {last}")
    figures["scan_chain_lengths"] = " ".join(str(length) for length in lengths)

    missing = [name for name in scan_flops if chained[name] == 0]
    doubled = [name for name in scan_flops if chained[name] > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if doubled:
        problems.append(f"{len(doubled)} scan flops on two chains, such as {sorted(doubled)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"scan chains unbalanced: {lengths}")


def check_layers(design, settings, problems):
    top = LAYER_ORDER.index(TOP_ROUTING_LAYER)
    for key in ("min_routing_layer", "max_routing_layer"):
        layer = settings.get(key)
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > top:
            problems.append(f"setting {key} is {layer}, above {TOP_ROUTING_LAYER}")
    for layer in design.special_layers | design.wire_layers:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            problems.append(f"shapes on {layer}, above {TOP_ROUTING_LAYER}")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed tile against its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    design = Design(arguments.def_file)
    problems = []
    figures = {}

    check_outline(design, settings, problems)
    check_utilization(design, sizes, problems, figures)
    channels, row_end = check_macros(design, sizes, settings, problems, figures)
    check_keepouts(design, sizes, channels, problems)
    check_pins(design, row_end, problems)
    check_chains(design, problems, figures)
    check_layers(design, settings, problems)

    with open(arguments.report, "w") as report:
        for key, value in figures.items():
            report.write(f"{key:<24} {value}\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")
        report.write(f"{len(problems)} problems\n")
    for key, value in figures.items():
        print(f"{key:<24} {value}")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    print(f"{len(problems)} problems, listed in {arguments.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
