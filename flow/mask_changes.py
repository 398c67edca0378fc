#!/usr/bin/env python3
"""Layers whose drawn shapes differ between two GDS files of one block, from the placed cells and the top's own shapes."""
import argparse
import collections
import sys

import klayout.db as db


def top_of(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def cell_layers(layout, cell, memo):
    """Layers drawn in a cell or below it"""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = {index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        layers |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers


def placements(layout, top):
    """Each placed cell with its place and orientation"""
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[(layout.cell(instance.cell_index).name, str(instance.trans))] += 1
    return placed


def top_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.shapes(index))
        shapes[(info.layer, info.datatype)] = region
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before, before_top = top_of(arguments.before)
    after, after_top = top_of(arguments.after)

    # Layers inside the cells that were added or removed, or that moved
    old = placements(before, before_top)
    new = placements(after, after_top)
    changed_cells = collections.Counter()
    for (name, trans), count in (old - new).items():
        changed_cells[("removed", name)] += count
    for (name, trans), count in (new - old).items():
        changed_cells[("added", name)] += count
    memo_before, memo_after = {}, {}
    layers = collections.defaultdict(set)
    for (kind, name), count in sorted(changed_cells.items()):
        layout, memo = (before, memo_before) if kind == "removed" else (after, memo_after)
        for index in cell_layers(layout, layout.cell(layout.cell_by_name(name)), memo):
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)].add("cells")
    print(f"placed cells: {sum(count for (kind, _), count in changed_cells.items() if kind == 'removed')} removed "
          f"or moved, {sum(count for (kind, _), count in changed_cells.items() if kind == 'added')} added or moved")

    # Top-level shapes: wires, vias and pins
    old_shapes = top_shapes(before, before_top)
    new_shapes = top_shapes(after, after_top)
    for key in sorted(set(old_shapes) | set(new_shapes)):
        a = old_shapes.get(key, db.Region())
        b = new_shapes.get(key, db.Region())
        if not (a ^ b).is_empty():
            layers[key].add("wires")

    for key in sorted(set(old_shapes) | set(new_shapes) | set(layers)):
        print(f"layer {key[0]}/{key[1]}: {'changed by ' + ' and '.join(sorted(layers[key])) if key in layers else 'unchanged'}")


if __name__ == "__main__":
    main()
