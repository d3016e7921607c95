#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_classes.py
# Counts a level's placed cells by class and stage
# -----------------------------------------------------------------------------
"""Counts the placed cells of the top or the tile by class, stage by stage.

    python3 scripts/cell_classes.py --build build/cgt_cluster \
        --lef build/cgt_tile/abstract/cgt_tile.lef
    python3 scripts/cell_classes.py --top cgt_tile --build build/cgt_tile \
        --lef $(tclsh flow/lib/platform.tcl lefs)

Fails when a file cannot be parsed, when a stage's netlist and DEF hold
different cells, when a cell fits no class, or when the classes do not add
up to the stage's total. The tile's final stage comes from route, so its
eco column is left out where the build has no eco stage.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

STAGES = ["floorplan", "global", "place", "cts", "route", "eco", "final"]
TILE = "cgt_tile"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", re.M)

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = ("TAPCELL", "DECAP", "FILLER")

# =============================================================================
# Class rows
# =============================================================================

LOGIC_ROWS = [
    ("logic", "synthesised logic"),
    ("logic", "logic rebuilt by repair"),
    ("logic", "tie cells"),
    ("logic", "buffers behind tie cells"),
    ("sequential", "scan flops"),
    ("sequential", "clock gates"),
    ("scan", "scan output buffers"),
    ("ports", "port buffers"),
    ("repair", "global placement buffers"),
    ("repair", "slew, cap and fanout buffers"),
    ("repair", "timing buffers"),
]


class Level:
    """What sets one level's count apart: its blocks, path classes and tree."""

    def __init__(self, top, blocks, apart, paths, block_paths, rows, clock_names,
                 reset_ports, reset_sources, optional_stages=()):
        self.top = top
        self.blocks = blocks
        self.apart = apart
        self.paths = paths
        self.block_inputs, self.block_outputs = block_paths
        self.rows = LOGIC_ROWS + [("hold", f"hold cells, {path}") for path in paths] + rows
        self.row_names = [name for _, name in self.rows]
        self.clock_names = clock_names
        self.reset_ports = reset_ports
        self.reset_sources = reset_sources
        self.optional_stages = optional_stages


CLUSTER = Level(
    top="cgt_cluster",
    blocks={TILE: "tiles"},
    apart=["taps", "fill and decap", "tiles"],
    paths=["port inputs", "port outputs", "tile inputs", "tile outputs",
           "register to register", "scan paths", "reset"],
    block_paths=("tile inputs", "tile outputs"),
    rows=[
        ("eco", "eco pads, tile inputs"),
        ("eco", "eco pads, tile outputs"),
        ("eco", "eco pads, top outputs"),
        ("clock", "trunk"),
        ("clock", "tile tree"),
        ("clock", "top tree, clk"),
        ("clock", "top tree, gated clocks"),
        ("clock", "top tree, reg_clk"),
        ("clock", "balance delays"),
        ("clock", "launch buffers"),
    ],
    clock_names=[
        (re.compile(r"^clk_(entry|trunk_\d+|middle)_buffer$"), "trunk"),
        (re.compile(r"^clk_(branch|column)_\d+_buffer$"), "tile tree"),
        (re.compile(r"^clk_\w+_delay_\d+_buffer$"), "balance delays"),
        (re.compile(r"^clk_top_buffer$|^clkbuf_.*_clk_top$"), "top tree, clk"),
        (re.compile(r"^clkbuf_.*_reg_clk$"), "top tree, reg_clk"),
        (re.compile(r"^clkbuf_"), "top tree, gated clocks"),
        (re.compile(r"^launch_delay\d+$"), "launch buffers"),
    ],
    reset_ports={"rst_n", "reg_rst_n"},
    reset_sources=("u_reset_core.", "u_reset_reg.", "u_spine_reset_"),
)

# The tile's reset register (core_rst_n) starts its reset paths like the
# rst_n port.
TILE_LEVEL = Level(
    top=TILE,
    blocks={"fakeram_256x64": "macros", "fakeregfile_64x64": "macros"},
    apart=["taps", "fill and decap", "macros"],
    paths=["port inputs", "port outputs", "SRAM inputs", "SRAM outputs",
           "register to register", "scan paths", "reset"],
    block_paths=("SRAM inputs", "SRAM outputs"),
    rows=[
        ("clock", "clock tree"),
        ("clock", "SRAM clock buffers"),
    ],
    clock_names=[
        (re.compile(r"^clk(buf|load)_"), "clock tree"),
        (re.compile(r"^clk_sram_buffer_\d+$"), "SRAM clock buffers"),
    ],
    reset_ports={"rst_n"},
    reset_sources=("core_rst_n",),
    optional_stages=("eco",),
)

LEVELS = {level.top: level for level in (CLUSTER, TILE_LEVEL)}


def fail(message):
    sys.exit(f"error: {message}")


# =============================================================================
# Readers
# =============================================================================

def read_def(path):
    text = path.read_text()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    declared = int(re.match(r"\s*COMPONENTS\s+(\d+)", text[start:]).group(1))
    components = dict(COMPONENT.findall(text[start:end]))
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_block_directions(paths, masters):
    """Pin directions of each block master, from the LEFs that hold them."""
    blocks = {}
    for path in paths:
        for master, body in LEF_MACRO.findall(path.read_text()):
            if master not in masters:
                continue
            directions = {}
            for name, direction in LEF_PIN.findall(body):
                directions[name.split("[")[0]] = direction.lower()
            if not directions:
                fail(f"no pins read for {master} from {path}")
            blocks[master] = directions
    missing = sorted(set(masters) - set(blocks))
    if missing:
        fail(f"no LEF names {missing}")
    return blocks


def module_text(text, name, path):
    match = re.search(rf"^module\s+{name}\b", text, re.M)
    if not match:
        fail(f"no module {name} in {path}")
    end = text.find("endmodule", match.start())
    return text[match.start():end]


def split_nets(net):
    if net.startswith("{"):
        return [part.strip() for part in net.strip("{}").split(",")]
    return [net]


def plain(name):
    """A cell name without the escapes of DEF and Verilog."""
    return name.replace("\\", "")


def port_base(net):
    return net.lstrip("\\").split("[")[0].strip()


class Netlist:
    def __init__(self, path, level, block_directions):
        text = module_text(path.read_text(), level.top, path)
        self.ports = {}
        for direction, names in DECLARATION.findall(text):
            for name in names.split(","):
                self.ports[name.strip()] = direction
        if not self.ports:
            fail(f"no ports read from {path}")
        alias = dict(ASSIGN.findall(text))
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            if not pins:
                fail(f"{path}: no pins read on {name}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                for part in split_nets(net):
                    if master in block_directions:
                        output = block_directions[master].get(pin) == "output"
                    else:
                        output = pin in OUTPUT_PINS
                    if output:
                        self.drivers[part] = (name, pin)
                    else:
                        self.loads[part].append((name, pin))
        for port, net in alias.items():
            self.loads[net].append((None, port))
        self.level = level
        self.block_directions = block_directions

    def is_pass(self, master):
        return master.startswith(("HB", "BUF"))

    def driver(self, net):
        return self.drivers.get(net)

    def input_port(self, net):
        base = port_base(net)
        return base if self.ports.get(base) == "input" else None


# =============================================================================
# Path classes
# =============================================================================

def sources(netlist, net, limit=400):
    """Start points of the fan-in cone of a net: ports, block outputs, flops."""
    found = set()
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        port = netlist.input_port(net)
        if port:
            found.add(("port", port))
            continue
        driver = netlist.driver(net)
        if driver is None:
            continue
        name, pin = driver
        master, pins = netlist.cells[name]
        if master in netlist.block_directions:
            found.add(("block", pin))
        elif master.startswith(("SDF", "DFF", "ICG")):
            found.add(("flop", name))
        elif master.startswith("TIE"):
            continue
        else:
            stack.extend(net for other, net in pins.items() if other not in OUTPUT_PINS)
    return found


def sinks(netlist, net, depth=0):
    """Load pins reached through buffers and delay cells."""
    found = []
    for name, pin in netlist.loads.get(net, []):
        if name is None:
            found.append(("port", pin))
            continue
        master, pins = netlist.cells[name]
        if netlist.is_pass(master) and depth < 200:
            found += sinks(netlist, pins["Y"], depth + 1)
        elif master in netlist.block_directions:
            found.append(("block", pin))
        elif master.startswith(("SDF", "DFF")):
            found.append(("flop", pin))
        elif master.startswith("ICG"):
            found.append(("gate", pin))
        else:
            found.append(("logic", pin))
    return found


def path_class(netlist, name):
    level = netlist.level
    master, pins = netlist.cells[name]
    starts = sources(netlist, pins["A"])
    ends = sinks(netlist, pins["Y"])
    start_ports = {value for kind, value in starts if kind == "port"}
    if (any(port.startswith("scan_") for port in start_ports)
            or any(kind in ("flop", "gate") and pin in ("SI", "SE") for kind, pin in ends)
            or any(kind == "block" and pin.startswith("scan_") for kind, pin in ends)):
        return "scan paths"
    if (start_ports & level.reset_ports
            or any(kind == "flop" and plain(value).startswith(level.reset_sources)
                   for kind, value in starts)
            or any(kind == "block" and pin == "rst_n" for kind, pin in ends)):
        return "reset"
    if any(kind == "block" for kind, _ in ends):
        return level.block_inputs
    if start_ports:
        return "port inputs"
    if any(kind == "block" for kind, _ in starts):
        return level.block_outputs
    if any(kind == "port" for kind, _ in ends):
        return "port outputs"
    return "register to register"


# =============================================================================
# Classes
# =============================================================================

def behind_tie(netlist, name):
    """A buffer fed by a tie cell, directly or through other buffers."""
    seen = set()
    while name not in seen:
        seen.add(name)
        driver = netlist.driver(netlist.cells[name][1].get("A", ""))
        if driver is None:
            return False
        name = driver[0]
        master = netlist.cells[name][0]
        if master.startswith("TIE"):
            return True
        if not master.startswith("BUF"):
            return False
    return False


def classify(short, name, master, first, netlist, synth_names):
    for pattern, row in netlist.level.clock_names:
        if pattern.match(short):
            return row
    if name.startswith("budget_pad"):
        pins = netlist.cells[name][1]
        ends = sinks(netlist, pins["Y"])
        if any(k == "block" for k, _ in ends):
            return "eco pads, tile inputs"
        port = re.sub(r"\[.*$", "", pins["Y"].lstrip("\\").strip())
        if (ends and all(k == "port" for k, _ in ends)) or netlist.ports.get(port) == "output":
            return "eco pads, top outputs"
        return "eco pads, tile outputs"
    if name.startswith("port_buffer"):
        return "port buffers"
    if name.startswith("scan_out_"):
        return "scan output buffers"
    if name.startswith(("hold", "port_hold")):
        return f"hold cells, {path_class(netlist, name)}"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("BUF") and behind_tie(netlist, name):
        return "buffers behind tie cells"
    if name.startswith(("load_slew", "wire", "split", "max_cap", "max_length", "fanout")):
        return "slew, cap and fanout buffers"
    if name.startswith("rebuffer"):
        return "global placement buffers" if first == "global" else "timing buffers"
    if name.startswith("remap"):
        return "logic rebuilt by repair"
    if short in synth_names:
        if master.startswith(("SDF", "DFF")):
            return "scan flops"
        if master.startswith("ICG"):
            return "clock gates"
        return "synthesised logic"
    return None


def stage_counts(stage, folder, level, block_directions, synth_names, first_seen):
    components = read_def(folder / f"{level.top}.def")
    netlist = Netlist(folder / f"{level.top}.v", level, block_directions)
    physical = collections.Counter()
    placed = {}
    for name, master in components.items():
        if master in level.blocks:
            physical[level.blocks[master]] += 1
        elif master.startswith("TAPCELL"):
            physical["taps"] += 1
        elif master.startswith(PHYSICAL):
            physical["fill and decap"] += 1
        else:
            placed[plain(name)] = master
    cells = {plain(name): (name, master) for name, (master, _) in netlist.cells.items()
             if master not in level.blocks}
    if set(cells) != set(placed):
        only_def = sorted(set(placed) - set(cells))[:3]
        only_netlist = sorted(set(cells) - set(placed))[:3]
        fail(f"{stage}: netlist and DEF differ (DEF only {only_def}, netlist only {only_netlist})")
    counts = collections.Counter()
    delay_paths = collections.Counter()
    rows = {}
    unclassed = []
    for short, (name, master) in cells.items():
        first_seen.setdefault(short, stage)
        row = classify(short, name, master, first_seen[short], netlist, synth_names)
        if row not in level.row_names:
            unclassed.append(f"{name} ({master})")
            continue
        counts[row] += 1
        path = ""
        if master.startswith("HB"):
            path = path_class(netlist, name)
            delay_paths[path] += 1
        rows[short] = (master, row, path, first_seen[short])
    if unclassed:
        fail(f"{stage}: {len(unclassed)} cells fit no class, such as {unclassed[:5]}")
    total = sum(counts.values())
    if total != len(placed):
        fail(f"{stage}: classes add up to {total}, the DEF places {len(placed)}")
    return counts, physical, delay_paths, len(placed), rows


def synth_cell_names(path, level, block_directions):
    netlist = Netlist(path, level, block_directions)
    return {plain(name) for name, (master, _) in netlist.cells.items()
            if master not in level.blocks}


# =============================================================================
# Slack at the added cells
# =============================================================================

# Hold kept in hand when a cell is judged removable: the flow's 5 ps, and on
# paths through a tile pin the largest margin that the eco stage keeps for a
# class of tile pin, because the tile's views read hold looser than flat
# timing does.
FLOW_MARGIN = 5.0
TILE_MARGIN = 24.0
PERIOD = 1176.0


def number(text):
    value = float(text)
    return None if value != value else value


def read_slack(paths):
    sessions = []
    for path in paths:
        table = {}
        with path.open() as lines:
            header = lines.readline().rstrip("\n").split("\t")
            if header[:2] != ["cell", "master"]:
                fail(f"{path} is not a table of cell slacks")
            for line in lines:
                values = dict(zip(header, line.rstrip("\n").split("\t")))
                table[plain(values["cell"])] = values
        if not table:
            fail(f"no cells read from {path}")
        sessions.append((path.stem, table))
    return sessions


def edge_delay(values):
    delays = []
    for edge in ("rise", "fall"):
        start = number(values[f"input_min_{edge}"])
        end = number(values[f"output_min_{edge}"])
        if start is not None and end is not None:
            delays.append(end - start)
    return max(delays) if delays else None


def edge_slack(values, side):
    slacks = [number(values[f"{side}_{edge}"]) for edge in ("rise", "fall")]
    slacks = [value for value in slacks if value is not None]
    return min(slacks) if slacks else None


def chains(netlist, names):
    """Runs of the given cells in series, each inner net with one load."""
    by_plain = {plain(name): name for name in netlist.cells}
    members = set(names)
    following = {}
    for short in members:
        name = by_plain[short]
        loads = netlist.loads.get(netlist.cells[name][1]["Y"], [])
        if len(loads) == 1 and loads[0][0] is not None and plain(loads[0][0]) in members:
            following[short] = plain(loads[0][0])
    heads = members - set(following.values())
    runs = []
    for head in heads:
        run = [head]
        while run[-1] in following:
            run.append(following[run[-1]])
        runs.append(run)
    return runs


def removable(run, sessions, margin):
    """Most cells of a run that can go with hold kept at the margin."""
    least = len(run)
    timed = False
    for _, table in sessions:
        slack = edge_slack(table[run[-1]], "hold")
        delays = [edge_delay(table[cell]) for cell in run]
        if slack is None or None in delays:
            continue
        timed = True
        budget = slack - margin
        count = 0
        for delay in sorted(delays):
            if budget - delay < 0:
                break
            budget -= delay
            count += 1
        least = min(least, count)
    return least if timed else None


def read_pin_margins(path):
    margins = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 3:
            margins[fields[0]] = float(fields[1])
    if not margins:
        fail(f"no tile pin margins read from {path}")
    return margins


def read_class_margins(path):
    """The eco stage's hold margin for each class of tile pin."""
    match = re.search(r"set hold_margins \{(.*?)\n\}", path.read_text(), re.S)
    if not match:
        fail(f"no hold_margins table in {path}")
    tables = {}
    for direction, body in re.findall(r"(input|output)\s+\{([^}]*)\}", match.group(1)):
        words = body.split()
        tables[direction] = list(zip(words[0::2], map(float, words[1::2])))
    if set(tables) != {"input", "output"}:
        fail(f"hold_margins in {path} lacks a direction")
    return tables


def class_margin(tables, direction, port):
    for pattern, margin in tables[direction]:
        if re.fullmatch(pattern.replace("*", ".*"), port):
            return margin
    fail(f"no hold margin for tile {direction} {port}")


def tile_pin_removable(netlist, rows, session, margins, tables):
    """Cells on the wire of a tile pin that its budget margin can spare.

    The margin of a tile pin, as the eco stage measures it, less the margin
    that its class keeps, is spent on removing the pin's hold cells and
    pads, smallest delay first, as though all stood on its worst branch.
    The top's own hold at the cells, with the flow's margin, bounds it too.
    """
    by_plain = {plain(name): name for name in netlist.cells}
    removable = collections.Counter()
    for pin, margin in margins.items():
        tile, port = pin.split("/")
        port_name = port.split("[")[0]
        direction = netlist.block_directions[TILE].get(port_name)
        net = None
        if tile in by_plain:
            bits = split_nets(netlist.cells[by_plain[tile]][1].get(port_name, ""))
            index = int(port.split("[")[1].rstrip("]")) if "[" in port else 0
            net = bits[len(bits) - 1 - index] if bits else None
        if net is None:
            fail(f"no net on tile pin {pin}")
        cells = []
        if direction == "output":
            stack = [net]
            while stack:
                for name, load_pin in netlist.loads.get(stack.pop(), []):
                    if name is not None and netlist.is_pass(netlist.cells[name][0]):
                        cells.append(plain(name))
                        stack.append(netlist.cells[name][1]["Y"])
        else:
            while net in netlist.drivers:
                name, _ = netlist.drivers[net]
                if not netlist.is_pass(netlist.cells[name][0]):
                    break
                cells.append(plain(name))
                net = netlist.cells[name][1]["A"]
        cells = [cell for cell in cells if cell in rows and cell in session
                 and rows[cell][1].startswith(("hold", "eco")) and "tile" in rows[cell][1]]
        if not cells:
            continue
        spare = margin - class_margin(tables, direction, port_name)
        holds = [edge_slack(session[cell], "hold") for cell in cells]
        holds = [value for value in holds if value is not None]
        if holds:
            spare = min(spare, min(holds) - FLOW_MARGIN)
        delays = sorted(edge_delay(session[cell]) or 0.0 for cell in cells)
        taken = 0
        for delay in delays:
            if spare - delay < 0:
                break
            spare -= delay
            taken += 1
        order = sorted(cells, key=lambda cell: edge_delay(session[cell]) or 0.0)
        for cell in order[:taken]:
            removable[rows[cell][1]] += 1
    return removable


def slack_summary(netlist, rows, sessions, pin_margins=None, tables=None):
    """Per class: timed and untimed cells, worst slacks, removable cells."""
    for _, table in sessions:
        missing = [name for name, (_, row, _, _) in rows.items()
                   if row.startswith(("hold", "eco")) and name not in table]
        if missing:
            fail(f"slack tables lack {len(missing)} cells, such as {missing[:3]}")
    summary = {}
    classes = collections.defaultdict(list)
    for name, (master, row, path, first) in rows.items():
        if name in sessions[0][1]:
            classes[row].append(name)
    for row, names in classes.items():
        untimed = [name for name in names
                   if all(edge_slack(table[name], "hold") is None
                          and edge_slack(table[name], "setup") is None for _, table in sessions)]
        holds = [edge_slack(table[name], "hold") for name in names for _, table in sessions]
        setups = [edge_slack(table[name], "setup") for name in names for _, table in sessions]
        holds = [value for value in holds if value is not None]
        setups = [value for value in setups if value is not None]
        loose = [name for name in names if name not in untimed and min(
            [value for value in (edge_slack(table[name], "setup") for _, table in sessions)
             if value is not None] or [PERIOD]) > 0.25 * PERIOD]
        entry = {"cells": len(names), "untimed": len(untimed),
                 "worst_hold_ps": round(min(holds), 1) if holds else None,
                 "worst_setup_ps": round(min(setups), 1) if setups else None,
                 "setup_over_quarter_period": len(loose)}
        if row.startswith(("hold", "eco")) and "tile" in row and pin_margins is not None:
            entry["hold_margin_ps"] = "budget"
            entry["removable"] = 0
        elif row.startswith(("hold", "eco")):
            margin = TILE_MARGIN if "tile" in row else FLOW_MARGIN
            count = 0
            by_stage = collections.Counter()
            for run in chains(netlist, [name for name in names if name not in untimed]):
                taken = removable(run, sessions, margin) or 0
                count += taken
                fastest = sorted(run, key=lambda cell: edge_delay(sessions[0][1][cell]) or 0.0)
                for cell in fastest[:taken]:
                    by_stage[rows[cell][3]] += 1
            entry["hold_margin_ps"] = margin
            entry["removable"] = count
            entry["removable_by_stage"] = dict(by_stage)
        summary[row] = entry
    if pin_margins is not None:
        fast = next((table for stem, table in sessions if stem.endswith("func_FF")), None)
        if fast is None:
            fail("the tile pin budgets need the slack table of func at FF")
        for row, count in tile_pin_removable(netlist, rows, fast, pin_margins, tables).items():
            summary[row]["removable"] = count
    return summary


def print_slack(summary, level):
    print()
    print(f"{'added cells, final':<32}{'cells':>7}{'untimed':>9}{'hold ps':>9}"
          f"{'setup ps':>10}{'setup>T/4':>11}{'margin':>8}{'removable':>11}")
    for _, row in level.rows:
        if row not in summary:
            continue
        entry = summary[row]
        hold = "" if entry["worst_hold_ps"] is None else f"{entry['worst_hold_ps']:.1f}"
        setup = "" if entry["worst_setup_ps"] is None else f"{entry['worst_setup_ps']:.1f}"
        margin = entry.get("hold_margin_ps", "")
        removable = entry.get("removable", "")
        removable = "" if removable == "" else f"{removable:,}"
        print(f"{row:<32}{entry['cells']:>7,}{entry['untimed']:>9,}{hold:>9}{setup:>10}"
              f"{entry['setup_over_quarter_period']:>11,}{margin:>8}{removable:>11}")

    # A total only where every hold class is judged at the same margin
    holds = [entry for row, entry in summary.items() if row.startswith(("hold", "eco"))]
    margins = {entry["hold_margin_ps"] for entry in holds}
    if holds and len(margins) == 1 and not isinstance(next(iter(margins)), str):
        cells = sum(entry["cells"] for entry in holds)
        untimed = sum(entry["untimed"] for entry in holds)
        removable = sum(entry["removable"] for entry in holds)
        print(f"{'hold cells':<32}{cells:>7,}{untimed:>9,}{'':>30}{next(iter(margins)):>8}"
              f"{removable:>11,}")


# =============================================================================
# Report
# =============================================================================

def print_table(stages, results, first_rows, level):
    width = max(len(name) for name in level.row_names) + 2
    print(f"{'class':<{width}}" + "".join(f"{stage:>10}" for stage in stages) + f"{'new at':>12}")
    group = None
    for kind, name in level.rows:
        if kind != group:
            group = kind
        values = [results[stage]["classes"].get(name, 0) for stage in stages]
        if not any(values):
            continue
        print(f"{name:<{width}}" + "".join(f"{value:>10,}" for value in values)
              + f"{first_rows.get(name, ''):>12}")
    totals = [results[stage]["cells"] for stage in stages]
    print(f"{'cells':<{width}}" + "".join(f"{value:>10,}" for value in totals))
    for label in level.apart:
        values = [results[stage]["physical"].get(label, 0) for stage in stages]
        print(f"{label + ' (apart)':<{width}}" + "".join(f"{value:>10,}" for value in values))
    print()
    print(f"{'delay cells (HB) by path':<{width}}" + "".join(f"{stage:>10}" for stage in stages))
    for path in level.paths:
        values = [results[stage]["delay_paths"].get(path, 0) for stage in stages]
        print(f"{path:<{width}}" + "".join(f"{value:>10,}" for value in values))
    values = [sum(results[stage]["delay_paths"].values()) for stage in stages]
    print(f"{'delay cells':<{width}}" + "".join(f"{value:>10,}" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", choices=sorted(LEVELS), default=CLUSTER.top,
                        help="the level to count")
    parser.add_argument("--build", type=Path, required=True, help="the level's build folder")
    parser.add_argument("--lef", type=Path, nargs="+", required=True,
                        help="LEFs of the blocks that the level places (tile or SRAMs)")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--json", type=Path)
    parser.add_argument("--cells", type=Path, help="class of every cell of the last stage")
    parser.add_argument("--slack", type=Path, nargs="*", default=[],
                        help="tables of scripts/cell_slack.tcl on the last stage")
    parser.add_argument("--pin-margins", type=Path,
                        help="the eco stage's folder, whose reports give each tile pin's margin")
    parser.add_argument("--eco-script", type=Path, default=Path("flow/cgt_cluster/eco.tcl"),
                        help="the script whose hold_margins table sets each class's margin")
    args = parser.parse_args()

    level = LEVELS[args.top]
    if args.pin_margins and level is not CLUSTER:
        fail("tile pin margins belong to the cluster top")
    block_directions = read_block_directions(args.lef, level.blocks)
    synth_names = synth_cell_names(args.build / "synth" / f"{level.top}.v", level,
                                   block_directions)
    if not synth_names:
        fail("no cells read from the synthesised netlist")

    # A missing stage folder fails, except for a stage that the level's build
    # path may skip, whose column is left out.
    stages = []
    for stage in args.stages:
        if (args.build / stage).is_dir():
            stages.append(stage)
        elif stage in level.optional_stages:
            print(f"{stage}: no stage folder in {args.build}, column left out")
        else:
            fail(f"no stage folder {args.build / stage}")

    # Stages are read in flow order, so a name's first stage is known.
    first_seen = {}
    results = {}
    for stage in stages:
        counts, physical, delay_paths, total, rows = stage_counts(
            stage, args.build / stage, level, block_directions, synth_names, first_seen)
        results[stage] = {"cells": total, "classes": dict(counts),
                          "physical": dict(physical), "delay_paths": dict(delay_paths)}

    # Stage at which each class of the last stage first appeared
    last = stages[-1]
    netlist_rows = collections.defaultdict(collections.Counter)
    for stage in stages:
        for row in results[stage]["classes"]:
            netlist_rows[row][stage] = results[stage]["classes"][row]
    first_rows = {}
    for row, by_stage in netlist_rows.items():
        if by_stage.get(last):
            first_rows[row] = next(stage for stage in stages if by_stage.get(stage))

    print_table(stages, results, first_rows, level)
    if args.cells:
        args.cells.parent.mkdir(parents=True, exist_ok=True)
        with args.cells.open("w") as out:
            out.write("cell\tmaster\tclass\tdelay_path\tfirst_stage\n")
            for name, values in sorted(rows.items()):
                out.write("\t".join((name,) + values) + "\n")
    report = {"stages": results, "first_stage": first_rows}
    if args.slack:
        last_netlist = Netlist(args.build / last / f"{level.top}.v", level, block_directions)
        pin_margins = tables = None
        if args.pin_margins:
            pin_margins = read_pin_margins(args.pin_margins / "tile_inputs.rpt")
            pin_margins.update(read_pin_margins(args.pin_margins / "tile_outputs.rpt"))
            tables = read_class_margins(args.eco_script)
        report["slack"] = slack_summary(last_netlist, rows, read_slack(args.slack),
                                        pin_margins, tables)
        report["slack_sessions"] = [path.stem for path in args.slack]
        print_slack(report["slack"], level)
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(report, indent=2) + "\n")


if __name__ == "__main__":
    main()
