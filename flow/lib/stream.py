#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stream.py
# GDS of a level from its DEF and the cells' layouts
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


# =============================================================================
# Readers
# =============================================================================

def lef_macros(paths):
    names = set()
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def read_def(def_file, tech_file, lefs):
    # The technology's reader options carry the platform's layer map. Its LEF
    # paths count from the DEF's folder, so the LEFs are named here instead,
    # or the routed vias are lost with only a warning.
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


# =============================================================================
# Merge
# =============================================================================

class Merge:
    """Fills the macro cells of a layout from the cells' GDS files."""

    def __init__(self, layout, macros, sources):
        self.layout = layout
        self.macros = macros
        self.sources = sources
        self.layers = {}
        self.imported = {}

    def layer(self, info):
        key = (info.layer, info.datatype)
        if key not in self.layers:
            index = self.layout.find_layer(info.layer, info.datatype)
            if index is None:
                index = self.layout.insert_layer(db.LayerInfo(info.layer, info.datatype))
            self.layers[key] = index
        return self.layers[key]

    def source_of(self, name):
        for source in self.sources:
            if source.has_cell(name):
                return source
        return None

    def copy_shapes(self, source, source_cell, target_cell):
        scale = db.ICplxTrans(source.dbu / self.layout.dbu)
        for index in source.layer_indexes():
            shapes = source_cell.shapes(index)
            if not shapes.is_empty():
                target_cell.shapes(self.layer(source.get_info(index))).insert(shapes, scale)

    def target_for(self, source, child, prefix):
        # Cells of the kit and the macros stay shared by name, and are filled
        # once from their own GDS. Other cells of a block, such as its vias,
        # are copied under the block's name, so that they cannot meet a cell of
        # the same name at this level.
        name = child.name
        if name in self.macros:
            if self.layout.has_cell(name):
                return self.layout.cell(name)
            return self.layout.create_cell(name)
        key = (id(source), child.cell_index())
        if key not in self.imported:
            target = self.layout.create_cell(f"{prefix}_{name}")
            self.imported[key] = target
            self.copy_tree(source, child, target, prefix)
        return self.imported[key]

    def copy_tree(self, source, source_cell, target_cell, prefix):
        self.copy_shapes(source, source_cell, target_cell)
        scale = source.dbu / self.layout.dbu
        for instance in source_cell.each_inst():
            child = source.cell(instance.cell_index)
            target = self.target_for(source, child, prefix)
            array = instance.cell_inst.dup()
            array.cell_index = target.cell_index()
            if scale != 1.0:
                array.transform(db.ICplxTrans(scale))
            target_cell.insert(array)

    def fill(self, top_name):
        # Every macro cell of the design starts empty, and takes its layout
        # from the first GDS that holds it. A block brings its own subcells.
        pending = [cell for cell in self.layout.each_cell()
                   if cell.name in self.macros and cell.name != top_name]
        for cell in pending:
            cell.clear()
        filled = set()
        while pending:
            cell = pending.pop()
            if cell.name in filled:
                continue
            filled.add(cell.name)
            source = self.source_of(cell.name)
            if source is None:
                continue
            before = set(c.name for c in self.layout.each_cell())
            self.copy_tree(source, source.cell(cell.name), cell, cell.name)
            for new in self.layout.each_cell():
                if new.name not in before and new.name in self.macros:
                    pending.append(new)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Stream a level's DEF to GDS with its cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cells' and blocks' layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.tech, arguments.lef)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"expected one top cell, found {[cell.name for cell in tops]}")
        return 1
    top = tops[0]

    sources = []
    for path in arguments.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)

    macros = lef_macros(arguments.lef[1:])
    Merge(layout, macros, sources).fill(top.name)

    allowed = re.compile(arguments.allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and not allowed.search(cell.name):
            empty.append(cell.name)
    if empty:
        print(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
        return 1

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(arguments.out)
    print(f"wrote {arguments.out}: {len(top.called_cells())} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
