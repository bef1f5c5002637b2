#!/usr/bin/env python3
# ============================================================================
# gds_layers_diff.py    GDS layers whose shapes differ between two layouts
# ============================================================================

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT_TECH = "platforms/asap7/KLayout/asap7.lyt"
SIDES = ("BASE", "CHANGED")
SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")
LISTED_CAUSES = 20


class DiffError(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_layer_names(tech):
    """Layer names of the kit's LEF/DEF layer map, by layer and datatype."""
    try:
        mapping = ElementTree.parse(tech).findtext("reader-options/lefdef/layer-map")
    except (OSError, ElementTree.ParseError) as error:
        raise DiffError(f"{tech}: {error}") from None
    entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping or "")
    if not entries:
        raise DiffError(f"{tech}: no LEF/DEF layer map")
    names = {}
    for name, layer, datatype in entries:
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path):
    if not Path(path).is_file():
        raise DiffError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DiffError(f"{path}: unreadable: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise DiffError(f"{path}: {len(tops)} top cells ({' '.join(tops)}), expected one")
    return layout


def parse_layers(text, names):
    """Layer names, L/D pairs, or a bare layer number for each of its datatypes."""
    by_name = {name.upper(): key for key, name in names.items()}
    wanted = []
    for item in filter(None, (part.strip() for part in text.split(","))):
        if re.fullmatch(r"\d+/\d+", item):
            wanted.append(tuple(map(int, item.split("/"))))
        elif item.isdigit():
            wanted.append((int(item), None))
        elif item.upper() in by_name:
            wanted.append(by_name[item.upper()])
        else:
            raise DiffError(f"--expect-only: {item} is no layer name of the kit's map nor a layer number")
    return wanted


# ---------------------------------------------------------------- compare
def compare(layouts):
    """Shape counts, affected cells and causes per (layer, datatype)."""
    shapes = collections.defaultdict(lambda: [0, 0])
    cells = collections.defaultdict(set)
    causes = {"count": 0, "listed": []}
    tree_cache = {}
    diff = db.LayoutDiff()
    where = {"cell": None, "layer": None}

    def tree_layers(side, cell_index):
        """Layers that a cell and every cell below it carry shapes on."""
        if (side, cell_index) not in tree_cache:
            layout = layouts[side]
            cell = layout.cell(cell_index)
            tree_cache[side, cell_index] = {
                (layout.get_info(index).layer, layout.get_info(index).datatype)
                for index in layout.layer_indexes() if not cell.bbox(index).empty()}
        return tree_cache[side, cell_index]

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def shape_only(side):
        def handler(*_):
            shapes[where["layer"]][side] += 1
            cells[where["layer"]].add(where["cell"])
        return handler

    # A cell in one file only brings its own shapes, and its tree's layers
    def cell_only(side):
        def handler(cell):
            layout = layouts[side]
            for index in layout.layer_indexes():
                count = cell.shapes(index).size()
                if count:
                    info = layout.get_info(index)
                    shapes[info.layer, info.datatype][side] += count
            layers = tree_layers(side, cell.cell_index())
            for key in layers:
                cells[key].add(cell.name)
            causes["count"] += 1
            if causes["count"] <= LISTED_CAUSES:
                causes["listed"].append((f"cell {cell.name} only in {SIDES[side]}", layers))
        return handler

    def instance_only(side):
        def handler(instance, *_):
            layers = tree_layers(side, instance.cell_index)
            for key in layers:
                cells[key].add(where["cell"])
            causes["count"] += 1
            if causes["count"] > LISTED_CAUSES:
                return
            layout = layouts[side]
            to_micron = db.CplxTrans(layout.dbu)
            placement = to_micron * instance.cplx_trans * to_micron.inverted()
            if instance.is_regular_array():
                placement = f"{placement} array {instance.na}x{instance.nb} " \
                            f"a={to_micron * instance.a} b={to_micron * instance.b}"
            causes["listed"].append((f"cell {where['cell']}: instance of {layout.cell(instance.cell_index).name} "
                                     f"at {placement} only in {SIDES[side]}", layers))
        return handler

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for side, letter in enumerate("ab"):
        for kind in SHAPE_KINDS:
            setattr(diff, f"on_{kind}_in_{letter}_only", shape_only(side))
        setattr(diff, f"on_cell_in_{letter}_only", cell_only(side))
        setattr(diff, f"on_instance_in_{letter}_only", instance_only(side))

    # Shapes of a layer that one file lacks are reported one by one, so
    # they are counted like any other shape
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers
    diff.compare(layouts[0], layouts[1], flags, 0)
    return shapes, cells, causes


# ---------------------------------------------------------------- report
def layer_label(key, names):
    return names.get(key, f"{key[0]}/{key[1]}")


def report(shapes, cells, causes, names, paths):
    changed = sorted(set(shapes) | set(cells))
    lines = [f"BASE     {paths[0]}", f"CHANGED  {paths[1]}", ""]
    lines.append(f"{'layer':<9}{'name':<12}{'only in BASE':>14}{'only in CHANGED':>17}{'cells affected':>16}")
    for key in changed:
        base, new = shapes.get(key, (0, 0))
        lines.append(f"{f'{key[0]}/{key[1]}':<9}{names.get(key, '-'):<12}{base:>14}{new:>17}{len(cells[key]):>16}")

    if causes["count"]:
        lines.append("")
        lines.append(f"hierarchy differences: {causes['count']}")
        for text, layers in causes["listed"]:
            lines.append(f"  {text} ({' '.join(layer_label(key, names) for key in sorted(layers)) or 'no shapes'})")
        if causes["count"] > LISTED_CAUSES:
            lines.append(f"  and {causes['count'] - LISTED_CAUSES} more")

    lines.append("")
    labels = " ".join(layer_label(key, names) for key in changed)
    lines.append(f"masks changed: {len(changed)}" + (f" ({labels})" if changed else ""))
    return changed, lines


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose shapes differ between two layouts")
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--tech", help=f"KLayout technology file holding the layer map (default $FLOW_HOME/{KIT_TECH})")
    expect = parser.add_mutually_exclusive_group()
    expect.add_argument("--expect-only", metavar="LAYER,...",
                        help="fail when a layer outside this list differs (names, L/D, or L for every datatype)")
    expect.add_argument("--expect-none", action="store_true", help="fail when any layer differs")
    arguments = parser.parse_args()

    try:
        if not arguments.tech and not os.environ.get("FLOW_HOME"):
            raise DiffError("FLOW_HOME is not set, so --tech must name the kit's KLayout technology file")
        names = read_layer_names(arguments.tech or Path(os.environ["FLOW_HOME"]) / KIT_TECH)
        allowed = parse_layers(arguments.expect_only, names) if arguments.expect_only is not None else None
        layouts = [read_layout(path) for path in (arguments.base, arguments.changed)]
        tops = [layout.top_cell().name for layout in layouts]
        if tops[0] != tops[1]:
            raise DiffError(f"top cells differ: {tops[0]} in BASE, {tops[1]} in CHANGED")
        if layouts[0].dbu != layouts[1].dbu:
            raise DiffError(f"database units differ: {layouts[0].dbu} um in BASE, {layouts[1].dbu} um in CHANGED")
        shapes, cells, causes = compare(layouts)
    except DiffError as error:
        print(f"gds_layers_diff: {error}", file=sys.stderr)
        return 2

    changed, lines = report(shapes, cells, causes, names, (arguments.base, arguments.changed))

    # Expected layers
    if arguments.expect_none:
        allowed = []
    status = 0
    if allowed is not None:
        unexpected = [key for key in changed
                      if not any(key == entry or (entry[1] is None and key[0] == entry[0]) for entry in allowed)]
        if unexpected:
            lines.append(f"FAIL unexpected layers changed: {' '.join(layer_label(key, names) for key in unexpected)}")
            status = 1
        else:
            lines.append("PASS no layer changed outside the expected ones")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
