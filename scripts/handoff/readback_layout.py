#!/usr/bin/env python3
"""Read-back of the hand-off's LEF and GDS by KLayout, which wrote neither.

    readback_layout.py HANDOFF_DIR

LEF: each abstract reads with the kit's technology LEF; its macro has the die's size, pins on
the layers expected, supply pins (M9 at the top, M6 in the tile) and obstructions. The top's
obstructions leave the keep-out corner free on every layer.
GDS: each file reads; its top cell has the LEF's size; the top's GDS holds the eight tiles and
the eight SRAMs, the tile cell inside it has the same shapes as the tile's own GDS, the SRAM
cells are empty (the kit has no SRAM layout) and every other cell has shapes; no shape of the
top lies inside the keep-out.
Prints 'readback: ...' lines and a verdict, HANDOFF READBACK PASS (layout) or
HANDOFF READBACK FAIL (layout) with exit 1.
"""

import os
import sys

import klayout.db as db

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lef/asap7_tech_1x_201209.lef")
SRAM = "fakeram7_64x256"
# Marker layers that the flow's GDS writer puts in the top cell alone: the die area (DIEAREA in
# the kit's asap7.lyt) and the placement blockages (PLACEMENT_BLK, which asap7.lyt names without
# a number, so that KLayout gave it the free 31/0). They are no mask layers; the keep-out check
# skips them, and fails if either holds a shape in a cell of the kit or the SRAM.
MARKER_LAYERS = {"235/0": "die area", "31/0": "placement blockages"}
failures = []


def fail(message):
    failures.append(message)
    print(f"readback: FAIL {message}")


def read_lef(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [TECH_LEF]
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.produce_lef_labels = True
    layout.read(path, options)
    return layout


def layers_by_name(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[info.name] = index
    return found


def check_lef(path, macro, pin_layers, supply_layer, keepout_expected):
    """Returns the macro's size in dbu and the keep-out box (or None)."""
    layout = read_lef(path)
    cell = layout.cell(macro)
    if cell is None:
        fail(f"{path}: no macro {macro}")
        return None, None
    layers = layers_by_name(layout)
    outline = db.Region(cell.begin_shapes_rec(layers["OUTLINE"])) if "OUTLINE" in layers else db.Region()
    box = outline.bbox()
    counts = {}
    for name, index in layers.items():
        counts[name] = sum(1 for _ in cell.begin_shapes_rec(index))
    labels = {name[:-len(".LABEL")]: n for name, n in counts.items() if name.endswith(".LABEL")}
    pins = {name[:-len(".PIN")]: n for name, n in counts.items() if name.endswith(".PIN")}
    obstructed = sorted(name[:-len(".OBS")] for name, n in counts.items() if name.endswith(".OBS") and n)
    print(f"readback: {os.path.basename(path)}: macro {macro} {box.width() * layout.dbu:.3f} x "
          f"{box.height() * layout.dbu:.3f} um, pin shapes by layer {dict(sorted(pins.items()))}, "
          f"pin names by layer {dict(sorted(labels.items()))}, obstructions on {' '.join(obstructed)}")
    for layer in pins:
        if layer not in pin_layers + [supply_layer]:
            fail(f"{path}: pins on {layer}, expected only {pin_layers} and supply on {supply_layer}")
    # Supply pins: the two supply labels sit on the supply layer
    supply = []
    if f"{supply_layer}.LABEL" in layers:
        for item in cell.begin_shapes_rec(layers[f"{supply_layer}.LABEL"]):
            if item.shape().is_text():
                supply.append(item.shape().text_string)
    if sorted(set(supply) & {"VDD", "VSS"}) != ["VDD", "VSS"]:
        fail(f"{path}: no VDD and VSS pins on {supply_layer} (labels there: {sorted(set(supply))[:5]})")
    else:
        print(f"readback: {os.path.basename(path)}: VDD and VSS pins on {supply_layer}, "
              f"{pins.get(supply_layer, 0)} shapes")
    if not obstructed:
        fail(f"{path}: no obstructions")
    keepout = None
    if keepout_expected:
        # The keep-out is the part of the outline that no obstruction covers, on every layer.
        free = None
        for name in obstructed:
            region = db.Region(cell.begin_shapes_rec(layers[f"{name}.OBS"]))
            uncovered = db.Region(box) - region
            free = uncovered if free is None else free & uncovered
        if free is None or free.is_empty():
            fail(f"{path}: the obstructions cover the whole die; no keep-out corner is left free")
        else:
            keepout = free.bbox()
            corner = keepout.right == box.right and keepout.top == box.top
            print(f"readback: {os.path.basename(path)}: keep-out free of obstructions on every layer: "
                  f"x {keepout.left * layout.dbu:.3f} to {keepout.right * layout.dbu:.3f}, "
                  f"y {keepout.bottom * layout.dbu:.3f} to {keepout.top * layout.dbu:.3f} um"
                  f" ({keepout.width() * layout.dbu:.3f} x {keepout.height() * layout.dbu:.3f} um)")
            if not corner or free.count() != 1:
                fail(f"{path}: the area free of obstructions is not one box at the upper right corner")
    return box, keepout


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def check_gds(path, top_name, size, keepout, tile_gds=None):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    names = [c.name for c in top]
    if names != [top_name]:
        fail(f"{path}: top cells {names}, expected {top_name}")
        return None
    cell = top[0]
    scale = 1000 * layout.dbu  # LEF boxes are in nm
    box = cell.bbox()
    print(f"readback: {os.path.basename(path)}: top cell {top_name}, {layout.cells()} cells, "
          f"bounding box {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
          f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} um")
    if size is not None:
        if abs(box.width() * scale - size.width()) > 1 or abs(box.height() * scale - size.height()) > 1 \
                or box.left != 0 or box.bottom != 0:
            fail(f"{path}: bounding box is not the LEF's outline {size.width() / 1000:.3f} x {size.height() / 1000:.3f} um")
    empty = []
    for index in range(layout.cells()):
        child = layout.cell(index)
        if child.is_empty() or (shape_count(layout, child) == 0 and child.child_cells() == 0):
            empty.append(child.name)
    unexpected = [n for n in empty if n != SRAM]
    if unexpected:
        fail(f"{path}: cells without shapes: {unexpected[:10]}")
    counts = {}
    for inst in cell.each_inst():
        name = inst.cell.name
        if name in (SRAM, "mta_tile"):
            counts[name] = counts.get(name, 0) + 1
    if top_name == "mta_top":
        print(f"readback: {os.path.basename(path)}: instances of mta_tile {counts.get('mta_tile', 0)}, "
              f"of {SRAM} {counts.get(SRAM, 0)}; empty cells: {empty} (the kit has no SRAM layout)")
        if counts.get("mta_tile", 0) != 8 or counts.get(SRAM, 0) != 8:
            fail(f"{path}: expected 8 tiles and 8 SRAMs at the top level")
        if SRAM not in empty:
            fail(f"{path}: the SRAM cell is not empty, which the notes say it is")
        tile = layout.cell("mta_tile")
        if tile is not None and tile_gds:
            own = db.Layout()
            own.read(tile_gds)
            own_tile = own.cell("mta_tile")
            merged = (shape_count(layout, tile), tile.child_instances())
            alone = (shape_count(own, own_tile), own_tile.child_instances())
            print(f"readback: {os.path.basename(path)}: the merged mta_tile has {merged[0]} shapes of its "
                  f"own and {merged[1]} instances, {os.path.basename(tile_gds)} {alone[0]} and {alone[1]}")
            if merged != alone or tile.bbox().width() * layout.dbu != own_tile.bbox().width() * own.dbu:
                fail(f"{path}: the merged tile differs from {tile_gds}")
        if keepout is not None:
            probe = db.Box(int(round(keepout.left / scale)) + 1, int(round(keepout.bottom / scale)) + 1,
                           int(round(keepout.right / scale)) - 1, int(round(keepout.top / scale)) - 1)
            inside = 0
            layers = set()
            for index in layout.layer_indexes():
                name = str(layout.get_info(index))
                if name in MARKER_LAYERS:
                    below = sum(layout.cell(i).shapes(index).size() for i in range(layout.cells())
                                if layout.cell(i).name not in ("mta_top", "mta_tile"))
                    if below:
                        fail(f"{path}: marker layer {name} ({MARKER_LAYERS[name]}) has {below} shapes in the kit's cells")
                    continue
                iterator = cell.begin_shapes_rec_overlapping(index, probe)
                while not iterator.at_end():
                    inside += 1
                    layers.add(name)
                    iterator.next()
            print(f"readback: {os.path.basename(path)}: {inside} shapes inside the keep-out on mask layers "
                  f"(marker layers {', '.join(f'{k} {v}' for k, v in MARKER_LAYERS.items())} not counted)"
                  + (f" on {sorted(layers)}" if layers else ""))
            if inside:
                fail(f"{path}: {inside} shapes inside the keep-out")
    return cell


def main():
    if len(sys.argv) < 2:
        print("usage: readback_layout.py HANDOFF_DIR")
        return 2
    folder = sys.argv[1]
    top_lef = os.path.join(folder, "lef/mta_top.lef")
    tile_lef = os.path.join(folder, "lef/mta_tile.lef")
    top_gds = os.path.join(folder, "gds/mta_top.gds")
    tile_gds = os.path.join(folder, "gds/mta_tile.gds")
    try:
        top_box, keepout = check_lef(top_lef, "mta_top", ["M4", "M5"], "M9", True)
        tile_box, _ = check_lef(tile_lef, "mta_tile", ["M4", "M5", "M6"], "M6", False)
        check_gds(tile_gds, "mta_tile", tile_box, None)
        check_gds(top_gds, "mta_top", top_box, keepout, tile_gds)
    except Exception as error:  # a file KLayout can't read
        fail(f"{type(error).__name__}: {error}")
    if failures:
        print(f"HANDOFF READBACK FAIL (layout): {len(failures)} problems, first: {failures[0]}")
        return 1
    print("HANDOFF READBACK PASS (layout): KLayout read both LEF abstracts and both GDS files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
