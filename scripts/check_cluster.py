#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_cluster.py
# Cluster floorplan targets against a placed DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from check_floorplan import Design, overlaps, read_lef_sizes, read_settings

# =============================================================================
# Targets
# =============================================================================

# Specification, sections 8.2 and 8.3, and the interface specification,
# section 1
DIE_WIDTH_UM = 648.0
DIE_HEIGHT_UM = 308.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.2
SITE_UM = (0.054, 0.27)
TILE_MASTER = "cgt_tile"
TILE_COLUMNS = 4
SOUTH_ORIENT = "N"
NORTH_ORIENT = "FS"
TOP_ROUTING_LAYER = "M7"
EDGE_LAYERS = {"top": "M7", "bottom": "M7", "left": "M4", "right": "M4"}
LANE_BITS = 64
TRACK_UM = 0.048
TRACK_OFFSET_UM = 0.012
SCAN_CHAINS = 19
TILE_SCAN_CHAINS = 2
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# =============================================================================
# Readers
# =============================================================================

def read_lef_pins(path, master):
    """Pin rectangles of one macro, in its own frame."""
    pins = {}
    inside = False
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == master
        elif not inside:
            continue
        elif words[0] == "PIN":
            name = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "LAYER" and name:
            layer = words[1]
        elif words[0] == "RECT" and name and name not in pins:
            pins[name] = (layer, [float(value) for value in words[1:5]])
    return pins


def placed_pin(tile, size, pin):
    """Centre of a tile pin in the top's frame, for orientations N and FS."""
    master, x, y, orient = tile
    layer, box = pin
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    if orient == "FS":
        centre_y = size[1] - centre_y
    return layer, x + centre_x, y + centre_y


# =============================================================================
# Checks
# =============================================================================

def check_outline(design, settings, problems, figures):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    figures["outline_um"] = f"{width:.3f} x {height:.3f}"
    if abs(width - DIE_WIDTH_UM) > 0.01 or abs(height - DIE_HEIGHT_UM) > 0.01:
        problems.append(f"outline {width:.3f} x {height:.3f} um, planned {DIE_WIDTH_UM} x {DIE_HEIGHT_UM}")
    if abs(width / height - ASPECT_RATIO) > ASPECT_TOLERANCE:
        problems.append(f"outline {width:.3f} x {height:.3f} um is not about {ASPECT_RATIO:.0f}:1")
    for key, value in (("die_width", width), ("die_height", height)):
        if abs(float(settings.get(key, "nan")) - value) > 0.01:
            problems.append(f"setting {key} is {settings.get(key)}, the DEF has {value:.3f}")


def find_tiles(design, problems):
    tiles = {}
    for name, entry in design.components.items():
        if entry[0] != TILE_MASTER:
            continue
        match = re.fullmatch(r"u_tile_(\d+)", name)
        if not match:
            problems.append(f"{TILE_MASTER} instance {name} is not named u_tile_<n>")
            continue
        if entry[1] is None:
            problems.append(f"{name} is not placed")
            continue
        tiles[int(match.group(1))] = entry
    if sorted(tiles) != list(range(2 * TILE_COLUMNS)):
        problems.append(f"tiles found: {sorted(tiles)}, planned 0 to {2 * TILE_COLUMNS - 1}")
        return None
    return tiles


def check_tiles(design, tiles, size, problems, figures):
    rows = [[tiles[column] for column in range(TILE_COLUMNS)],
            [tiles[column + TILE_COLUMNS] for column in range(TILE_COLUMNS)]]
    for row, orient, label in ((0, SOUTH_ORIENT, "R0"), (1, NORTH_ORIENT, "MX")):
        for column, tile in enumerate(rows[row]):
            index = column + row * TILE_COLUMNS
            if tile[3] != orient:
                problems.append(f"u_tile_{index} is {tile[3]}, planned {label} ({orient})")
            if abs(tile[2] - rows[row][0][2]) > 0.001:
                problems.append(f"u_tile_{index} is off its row's y")
            if column and tile[1] <= rows[row][column - 1][1]:
                problems.append(f"u_tile_{index} is not east of u_tile_{index - 1}")
    for column in range(TILE_COLUMNS):
        if abs(rows[1][column][1] - rows[0][column][1]) > 0.001:
            problems.append(f"u_tile_{column} and u_tile_{column + TILE_COLUMNS} are not in one column")

    # Origins on the site grid and the 48 nm track grid. A mirrored tile of
    # 119 um cannot have both its origin and its pins on that grid, so the
    # north row's y follows its pins, which check_pin_tracks holds.
    for index, tile in tiles.items():
        checked = [(tile[1], SITE_UM[0], "x")]
        if tile[3] == SOUTH_ORIENT:
            checked.append((tile[2], SITE_UM[1], "y"))
        for value, site, axis in checked:
            for step in (site, TRACK_UM):
                if abs(value / step - round(value / step)) > 0.001:
                    problems.append(f"u_tile_{index} origin {axis} {value:.3f} is off the {step} um grid")

    spine_low = rows[0][0][2] + size[1]
    spine_high = rows[1][0][2]
    figures["spine_um"] = f"{spine_high - spine_low:.3f}"
    if spine_high <= spine_low:
        problems.append("the north row does not stand above the south row")
    return rows, spine_low, spine_high


def check_channels(design, sizes, settings, rows, size, problems, figures):
    max_channel = float(settings.get("max_channel", "nan"))
    keepouts = []
    widths = []
    for row in rows:
        low = row[0][2]
        high = low + size[1]
        edges = [design.die[0]]
        for tile in row:
            edges += [tile[1], tile[1] + size[0]]
        edges.append(design.die[2])
        for index in range(0, len(edges), 2):
            box = [edges[index], low, edges[index + 1], high]
            if 0 < index < len(edges) - 2:
                width = box[2] - box[0]
                widths.append(width)
                if not width <= max_channel:
                    problems.append(f"channel at x {box[0]:.3f} is {width:.3f} um, at most {max_channel}")
            keepouts.append(box)
    figures["channels_um"] = " ".join(f"{width:.3f}" for width in widths[:TILE_COLUMNS - 1])

    # The clock's entry rows are the one opening, at the north end of the
    # west margin: a tap at the west end of each row, as far as the tile less
    # entry_halo.
    entry = entry_box(design, settings, rows, problems)
    for box in keepouts:
        covering = [block for block in design.blockages if overlaps(block, box)]
        if entry and overlaps(entry, box):
            covering = [block for block in covering
                        if area(intersection(block, entry)) < area(block) - 1e-6]
            covering.append(entry)
        covered = sum(area(intersection(block, box)) for block in covering)
        if covered < area(box) - 1e-3:
            problems.append(f"keep-out at x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} has no "
                            f"placement blockage over {area(box) - covered:.3f} um2")
        for name, (master, x, y, orient) in design.components.items():
            if x is None or master == TILE_MASTER or master not in sizes:
                continue
            cell = [x, y, x + sizes[master][0], y + sizes[master][1]]
            if entry and area(intersection(cell, entry)) >= area(cell) - 1e-6:
                continue
            if overlaps(cell, box):
                problems.append(f"{name} ({master}) lies in the keep-out at x {box[0]:.3f}, y {box[1]:.3f}")


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(first, second):
    return [max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3])]


def entry_box(design, settings, rows, problems):
    """The clock entry rows' box, from their taps and the flow's settings."""
    taps = [(x, y) for name, (master, x, y, orient) in design.components.items()
            if name.startswith("entry_tap_") and x is not None]
    expected = int(settings.get("entry_rows", "0"))
    if len(taps) != expected:
        problems.append(f"{len(taps)} clock entry rows, the flow sets {expected}")
        return None
    if not taps:
        return None
    west_tile = rows[1][0]
    east = west_tile[1] - float(settings.get("entry_halo", "nan"))
    box = [min(x for x, _ in taps), min(y for _, y in taps), east,
           max(y for _, y in taps) + SITE_UM[1]]
    if box[0] > 0.001 or not box[2] > box[0]:
        problems.append(f"clock entry rows at x {box[0]:.3f} to {box[2]:.3f}, not at the die's west edge")
    return box


def pin_side(design, pin):
    box = pin["box"]
    if box[3] >= design.die[3] - 0.001:
        return "top"
    if box[1] <= design.die[1] + 0.001:
        return "bottom"
    if box[0] <= design.die[0] + 0.001:
        return "left"
    if box[2] >= design.die[2] - 0.001:
        return "right"
    return "inside"


def planned_side(name):
    if name.startswith(("noc_", "scan_")):
        return "bottom"
    if name.startswith(("reg_", "clk", "rst_n")):
        return "top"
    if name.startswith(("halo_w_", "red_")):
        return "left"
    if name.startswith("halo_e_"):
        return "right"
    return None


def check_pins(design, rows, size, spine_low, spine_high, problems):
    west_margin = rows[0][0][1]
    for name, pin in design.pins.items():
        if pin["box"] is None:
            problems.append(f"pin {name} is not placed")
            continue
        expected = planned_side(name)
        if expected is None:
            problems.append(f"pin {name} belongs to no interface")
            continue
        side = pin_side(design, pin)
        if side != expected:
            problems.append(f"pin {name} is on the {side} edge, planned {expected}")
            continue
        if pin["layer"] != EDGE_LAYERS[side]:
            problems.append(f"pin {name} is on {pin['layer']}, planned {EDGE_LAYERS[side]}")
        if side in ("left", "right") and not spine_low <= pin["y"] <= spine_high:
            problems.append(f"pin {name} at y {pin['y']:.3f} is off the spine")
        lane = re.fullmatch(r"noc_(?:in|out)_data\[(\d+)\]", name)
        if lane:
            column = int(lane.group(1)) // LANE_BITS
            tile = rows[0][column]
            if not tile[1] <= pin["x"] <= tile[1] + size[0]:
                problems.append(f"pin {name} at x {pin['x']:.3f} is not under column {column}")
        if name in ("clk", "rst_n") and pin["x"] > west_margin:
            problems.append(f"pin {name} at x {pin['x']:.3f} is not at the north-west corner")

    # A west pin and its east partner stand at one y, so chained clusters
    # connect straight.
    for west in [name for name in design.pins if name.startswith("halo_w_")]:
        east = west.replace("halo_w_tx", "halo_e_rx") if "_tx_" in west \
            else west.replace("halo_w_rx", "halo_e_tx")
        if east not in design.pins:
            problems.append(f"{west} has no partner {east}")
        elif abs(design.pins[east]["y"] - design.pins[west]["y"]) > 0.001:
            problems.append(f"{east} at y {design.pins[east]['y']:.3f}, {west} at "
                            f"y {design.pins[west]['y']:.3f}")


def link_pairs(near, far):
    """Pins that face each other on a link between the near and far tile."""
    pairs = [(f"{near}_tx_valid", f"{far}_rx_valid"), (f"{near}_rx_valid", f"{far}_tx_valid"),
             (f"{near}_tx_credit", f"{far}_rx_credit"), (f"{near}_rx_credit", f"{far}_tx_credit")]
    for bit in range(32):
        pairs += [(f"{near}_tx_data[{bit}]", f"{far}_rx_data[{bit}]"),
                  (f"{near}_rx_data[{bit}]", f"{far}_tx_data[{bit}]")]
    return pairs


def check_links(tile_pins, rows, size, problems):
    # Links between neighbours in a row cross the channel on one y.
    for row in rows:
        for west, east in zip(row, row[1:]):
            for near, far in link_pairs("halo_east", "halo_west"):
                if near not in tile_pins or far not in tile_pins:
                    problems.append(f"tile pin {near} or {far} is missing")
                    continue
                _, _, y_near = placed_pin(west, size, tile_pins[near])
                _, _, y_far = placed_pin(east, size, tile_pins[far])
                if abs(y_near - y_far) > 0.001:
                    problems.append(f"{near} at y {y_near:.3f} and {far} at y {y_far:.3f} in the "
                                    f"channel at x {west[1] + size[0]:.3f}")

    # Links across the spine are straight to one track.
    for south, north in zip(rows[0], rows[1]):
        for near, far in link_pairs("halo_spine", "halo_spine"):
            if near not in tile_pins or far not in tile_pins:
                problems.append(f"tile pin {near} or {far} is missing")
                continue
            _, x_near, _ = placed_pin(south, size, tile_pins[near])
            _, x_far, _ = placed_pin(north, size, tile_pins[far])
            if abs(x_near - x_far) > TRACK_UM + 0.001:
                problems.append(f"{near} at x {x_near:.3f} and {far} at x {x_far:.3f} across the spine")


def check_pin_tracks(tile_pins, rows, size, problems):
    # Every tile pin centre lies on a top track of its layer: M4 runs east to
    # west and M5 north to south, both at 48 nm from 12 nm.
    for row in rows:
        for tile in row:
            off = 0
            for name, pin in tile_pins.items():
                layer, x, y = placed_pin(tile, size, pin)
                across = {"M4": y, "M5": x}.get(layer)
                if across is None:
                    continue
                steps = (across - TRACK_OFFSET_UM) / TRACK_UM
                if abs(steps - round(steps)) > 0.01:
                    off += 1
            if off:
                problems.append(f"{off} pins of the tile at x {tile[1]:.3f}, y {tile[2]:.3f} are off the top's tracks")


def is_repeater(design, inst):
    return design.components.get(inst, ("",))[0].startswith(("BUF", "INV", "HB"))


def forward(design, net_of_pin, net, depth=32):
    """Nets reached from a net through buffers and inverters."""
    reached = [net]
    for _ in range(depth):
        step = [net_of_pin.get((inst, "Y")) for inst, pin in design.nets.get(reached[-1], [])
                if pin == "A" and is_repeater(design, inst)]
        if len(step) != 1 or step[0] is None:
            break
        reached.append(step[0])
    return reached


def backward(design, net_of_pin, net, depth=32):
    """The net and those behind it through buffers and inverters."""
    reached = [net]
    for _ in range(depth):
        drivers = [inst for inst, pin in design.nets.get(reached[-1], [])
                   if pin == "Y" and is_repeater(design, inst)]
        if len(drivers) != 1 or net_of_pin.get((drivers[0], "A")) is None:
            break
        reached.append(net_of_pin[(drivers[0], "A")])
    return reached


def check_chains(design, problems, figures):
    net_of_pin = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net

    lengths = []
    for chain in range(SCAN_CHAINS):
        start = design.pins.get(f"scan_in[{chain}]")
        end = design.pins.get(f"scan_out[{chain}]")
        if not start or not end:
            problems.append(f"scan chain {chain} has no scan_in or scan_out port")
            continue
        tile = chain // TILE_SCAN_CHAINS
        if tile < 2 * TILE_COLUMNS:
            bit = chain % TILE_SCAN_CHAINS
            reached = forward(design, net_of_pin, start["net"])
            if not any((f"u_tile_{tile}", f"scan_in[{bit}]") in design.nets.get(net, []) for net in reached):
                problems.append(f"scan_in[{chain}] does not reach u_tile_{tile}/scan_in[{bit}]")
            behind = backward(design, net_of_pin, end["net"])
            if not any((f"u_tile_{tile}", f"scan_out[{bit}]") in design.nets.get(net, []) for net in behind):
                problems.append(f"scan_out[{chain}] is not driven by u_tile_{tile}/scan_out[{bit}]")
            continue

        net = forward(design, net_of_pin, start["net"])[-1]
        ends = backward(design, net_of_pin, end["net"])
        length = 0
        last = None
        while length <= len(design.components):
            loads = [inst for inst, pin in design.nets.get(net, []) if pin == "SI"]
            if not loads:
                break
            if len(loads) > 1:
                problems.append(f"scan chain {chain} forks at net {net}")
            last = loads[0]
            length += 1
            net = net_of_pin.get((last, "QN"))
            if net is None:
                break
        lengths.append(length)
        if length == 0 or net not in ends:
            problems.append(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        if last and "first_stage" in last:
            problems.append(f"scan chain {chain} ends on the synchroniser stage {last}")
    figures["top_chain_lengths"] = " ".join(str(length) for length in lengths)

    plain = [name for name, entry in design.components.items() if entry[0].startswith("DFF")]
    for name in plain[:10]:
        problems.append(f"{name} is not a scan flop")


def check_layers(design, settings, problems):
    top = LAYER_ORDER.index(TOP_ROUTING_LAYER)
    for key in ("min_routing_layer", "max_routing_layer"):
        layer = settings.get(key)
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > top:
            problems.append(f"setting {key} is {layer}, above {TOP_ROUTING_LAYER}")
    if settings.get("max_routing_layer") != TOP_ROUTING_LAYER:
        problems.append(f"setting max_routing_layer is {settings.get('max_routing_layer')}, "
                        f"planned {TOP_ROUTING_LAYER}")
    for layer in design.special_layers | design.wire_layers:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            problems.append(f"shapes on {layer}, above {TOP_ROUTING_LAYER}")


def spine_utilization(design, sizes, spine_low, spine_high, figures):
    area = 0.0
    for master, x, y, orient in design.components.values():
        if x is None or master == TILE_MASTER or master not in sizes:
            continue
        if spine_low <= y < spine_high:
            area += sizes[master][0] * sizes[master][1]
    spine = (design.die[2] - design.die[0]) * (spine_high - spine_low)
    figures["spine_utilization_pct"] = f"{100.0 * area / spine:.1f}"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed cluster top against its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes([arguments.tile_lef] + arguments.lef)
    tile_pins = read_lef_pins(arguments.tile_lef, TILE_MASTER)
    design = Design(arguments.def_file)
    problems = []
    figures = {}

    check_outline(design, settings, problems, figures)
    tiles = find_tiles(design, problems)
    if tiles and TILE_MASTER in sizes:
        size = sizes[TILE_MASTER]
        rows, spine_low, spine_high = check_tiles(design, tiles, size, problems, figures)
        check_channels(design, sizes, settings, rows, size, problems, figures)
        check_pins(design, rows, size, spine_low, spine_high, problems)
        check_links(tile_pins, rows, size, problems)
        check_pin_tracks(tile_pins, rows, size, problems)
        spine_utilization(design, sizes, spine_low, spine_high, figures)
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
