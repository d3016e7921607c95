#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_manifest.py
# Manifest and consistency checks of the hand-off folder
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

MANIFESTS = ("MANIFEST.txt", "MANIFEST.csv")
VERDICTS = ("PASS", "OPEN")

# Filler and decap cells of the kit, placed by the route and eco stages
FILL_CELLS = ("FILLER*", "DECAP*")
TILE_INSTANCES = 8


# =============================================================================
# Files
# =============================================================================

def sha256(path, cache={}):
    path = str(path)
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def parse_origin(text):
    """PATTERN|TARGET|STAGE|SOURCE, where SOURCE may hold {stem}, the part of
    the name that the one * of PATTERN matched."""
    pattern, target, stage, source = text.split("|")
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", "(.*)") + "$")
    return {"pattern": pattern, "regex": regex, "target": target, "stage": stage, "source": source}


def origin_of(name, origins):
    for origin in origins:
        match = origin["regex"].match(name)
        if match:
            stem = match.group(1) if match.groups() else ""
            source = origin["source"].replace("{stem}", stem)
            return origin["target"].replace("{stem}", stem), origin["stage"], source
    return None, None, ""


# =============================================================================
# Checks
# =============================================================================

def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                            check=True).stdout.splitlines()
    return commit, [line[3:] for line in status]


def read_signoff(path, problems):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        problems.append(f"{path}: not readable ({error})")
        return None
    verdict = report.get("verdict")
    if verdict not in VERDICTS or report.get("early") or report.get("not_run"):
        problems.append(f"{path}: verdict {verdict}, not a whole run that passed or is open; "
                        "remove the report to run sign-off again")
    return report


def stale_inputs(reports):
    """Inputs of each sign-off run that differ now from what it judged."""
    changed = []
    for report in reports:
        for path, digest in report.get("inputs", {}).items():
            if not Path(path).is_file():
                changed.append(f"{path} (missing now, judged by {report['name']})")
            elif sha256(path) != digest:
                changed.append(f"{path} (changed since {report['name']} was signed off)")
    return changed


def flat_inputs(runs, folder, problems):
    """The flat runs must have read the handed-off netlists and parasitics."""
    checked = 0
    for run in runs:
        corner = Path(run).name.split("_")[1]
        inputs = {}
        for line in (Path(run) / "timing.rpt").read_text().splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "input":
                inputs[words[1]] = words[2]
        for level in ("tile", "cluster"):
            name = f"cgt_{level}"
            spef = inputs.get(f"{level}_spef")
            netlist = inputs.get(f"{level}_netlist")
            given = folder / "spef" / f"{name}_{corner}.spef"
            if not spef or not Path(spef).is_file() or sha256(spef) != sha256(given):
                problems.append(f"{run}: read {spef}, not the parasitics in {given}")
            given = folder / "netlist" / f"{name}.v"
            if not netlist or not Path(netlist).is_file() or sha256(netlist) != sha256(given):
                problems.append(f"{run}: read {netlist}, not the netlist in {given}")
            checked += 1
    return checked


def gds_contents(cluster_gds, tile_gds, problems):
    import klayout.db as db

    cluster = db.Layout()
    cluster.read(str(cluster_gds))
    tile = db.Layout()
    tile.read(str(tile_gds))
    top = cluster.top_cells()
    tile_top = tile.top_cells()
    if len(top) != 1 or top[0].name != "cgt_cluster" or len(tile_top) != 1:
        problems.append(f"{cluster_gds}: top cells {[cell.name for cell in top]}, "
                        f"{tile_gds}: {[cell.name for cell in tile_top]}")
        return ""
    counts = {}
    for instance in top[0].each_inst():
        name = cluster.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    tiles = counts.get("cgt_tile", 0)
    fill = sum(count for name, count in counts.items()
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in FILL_CELLS))

    def shapes(layout, cell):
        return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

    inside = cluster.cell("cgt_tile")
    own = tile_top[0]
    same = (inside is not None and inside.bbox() == own.bbox()
            and shapes(cluster, inside) == shapes(tile, own)
            and len(list(inside.each_child_cell())) == len(list(own.each_child_cell())))
    if tiles != TILE_INSTANCES:
        problems.append(f"{cluster_gds}: {tiles} instances of cgt_tile, not {TILE_INSTANCES}")
    if not fill:
        problems.append(f"{cluster_gds}: no filler or decap cells at the top")
    if not same:
        problems.append(f"{cluster_gds}: its cgt_tile differs from {tile_gds} in outline, shapes "
                        "or cells")
    return (f"{tiles} instances of cgt_tile, the same outline, shapes and cells as the tile's "
            f"own GDS, and {fill} filler and decap cells at the top")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--origin", action="append", default=[], help="PATTERN|TARGET|STAGE|SOURCE")
    parser.add_argument("--judged", nargs="*", default=[],
                        help="patterns of files that must be inputs of a sign-off run")
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off report of each level")
    parser.add_argument("--flat", nargs="+", required=True, help="flat run folders")
    parser.add_argument("--allow-stale", action="store_true",
                        help="write down inputs changed since sign-off instead of failing")
    args = parser.parse_args()

    folder = Path(args.folder)
    origins = [parse_origin(text) for text in args.origin]
    problems = []
    commit, changes = git_state()
    reports = [report for report in (read_signoff(path, problems) for path in args.signoff) if report]
    judged = {path: digest for report in reports for path, digest in report.get("inputs", {}).items()}

    # Every file with its origin
    rows = []
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if not path.is_file() or name in MANIFESTS:
            continue
        target, stage, source = origin_of(name, origins)
        if target is None:
            problems.append(f"{path}: made by no rule of the hand-off; remove it")
            continue
        digest = sha256(path)
        if source and Path(source).is_file() and sha256(source) != digest:
            problems.append(f"{path}: differs from its source {source}")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.judged) and judged.get(source) != digest:
            problems.append(f"{path}: not the file that sign-off judged as {source}")
        rows.append({"file": name, "bytes": path.stat().st_size, "sha256": digest,
                     "target": target, "stage": stage, "source": source or "-"})

    # Consistency of the set
    checks = []
    stale = stale_inputs(reports)
    if stale and not args.allow_stale:
        problems += [f"sign-off input {text}" for text in stale]
    checks.append(("GDS, LEF, Liberty and SDC files are those that sign-off judged",
                   "checked by sha256 against each run's inputs"))
    checks.append(("sign-off inputs unchanged since the runs",
                   "yes" if not stale else f"no, {len(stale)} changed, written down below"))
    count = flat_inputs(args.flat, folder, problems)
    checks.append(("flat timing read the netlists and SPEF handed off",
                   f"checked in {len(args.flat)} runs, {count} level reads"))
    contents = gds_contents(folder / "gds" / "cgt_cluster.gds", folder / "gds" / "cgt_tile.gds", problems)
    checks.append(("gds/cgt_cluster.gds", contents))

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1

    tree = "clean" if not changes else "changed"
    verdicts = ", ".join(f"{report['name']} SIGNOFF {report['verdict']}" for report in reports)
    header = ["# Generated by scripts/handoff_manifest.py (make handoff).", ""]
    text = header + ["Hand-off of cgt_cluster", "=======================", ""]
    text.append(f"commit    {commit}")
    text.append(f"tree      {tree}" + (f", {len(changes)} paths differ from the commit" if changes else ""))
    for change in changes:
        text.append(f"          {change}")
    text.append(f"sign-off  {verdicts}")
    text.append("")
    text.append("Checks")
    text.append("------")
    text.append("")
    for check, result in checks:
        text.append(f"{check}: {result}")
        if check.startswith("sign-off inputs"):
            text += [f"  {line}" for line in stale]
    text.append("")
    text.append("Files")
    text.append("-----")
    text.append("")
    width = max(len(row["file"]) for row in rows)
    target_width = max(len(row["target"]) for row in rows)
    text.append(f"{'file':{width}} {'bytes':>11} {'sha256':64} {'target':{target_width}} stage")
    for row in rows:
        text.append(f"{row['file']:{width}} {row['bytes']:11d} {row['sha256']} "
                    f"{row['target']:{target_width}} {row['stage']}")
    text.append("")
    (folder / "MANIFEST.txt").write_text("\n".join(text))

    with open(folder / "MANIFEST.csv", "w", newline="") as handle:
        handle.write(header[0] + "\n")
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "commit", "tree", "target", "stage", "source"])
        for row in rows:
            writer.writerow([row["file"], row["bytes"], row["sha256"], commit, tree,
                             row["target"], row["stage"], row["source"]])
    print(f"manifest: {folder / 'MANIFEST.txt'}, {len(rows)} files, commit {commit[:12]}, tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
