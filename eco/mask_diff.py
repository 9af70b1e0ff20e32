# Mask comparison of two GDS files

import argparse
import os
import resource
import sys
import time

import klayout.db as db

# ASAP7 layers in stack order, as the platform's KLayout layer properties
# name them ($FLOW_HOME/platforms/asap7/KLayout/asap7.lyp). DIEAREA at 235/0
# is the name that the platform's technology file (asap7.lyt) gives the DEF
# outline.
LAYERS = [
    ("well", 1), ("fin", 2), ("P_SUB", 3), ("Gate", 7), ("Dummy", 8), ("GCut", 10),
    ("Active", 11), ("Nselect", 12), ("Pselect", 13), ("LIG", 16), ("LISD", 17),
    ("V0", 18), ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30),
    ("V3", 35), ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60),
    ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90),
    ("V9", 95), ("SDT", 88), ("SLVT", 97), ("LVT", 98), ("SRAMDRC", 99),
    ("BOUNDARY", 100), ("TEXT", 101), ("SRAMVT", 110), ("DIEAREA", 235),
]
PURPOSES = {0: "", 2: ".LABEL", 3: ".NET", 4: ".BLOCKAGE", 251: ".PIN"}
STACK = {number: (rank, name) for rank, (name, number) in enumerate(LAYERS)}

TILE_UM = 20.0


class MaskDiffError(Exception):
    pass


def layer_name(layer, datatype):
    if layer in STACK and datatype in PURPOSES:
        return STACK[layer][1] + PURPOSES[datatype]
    return f"{layer}/{datatype}"


def layer_order(key):
    layer, datatype = key
    return (STACK.get(layer, (len(LAYERS), ""))[0], layer, datatype)


# Read one GDS and find its single top cell
def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise MaskDiffError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskDiffError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise MaskDiffError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = " ".join(cell.name for cell in tops) or "none"
            raise MaskDiffError(f"{path} needs exactly one top cell, it has: {names}")
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise MaskDiffError(f"{path} holds a layer without a GDS number: {info}")
        layers[(info.layer, info.datatype)] = index
    if not layers:
        raise MaskDiffError(f"{path} holds no layers")
    return layout, top, layers


# Count each layer's shapes as flattened into the top cell
def flat_counts(layout, top, layers):
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = {key: cell.shapes(index).size() for key, index in layers.items()}
        for instance in cell.each_inst():
            repeat = instance.na * instance.nb if instance.is_regular_array() else 1
            for key, count in counts[instance.cell_index].items():
                own[key] += count * repeat
        counts[cell_index] = own
    return counts[top.cell_index()]


# Collect the flattened texts of one layer
def flat_texts(layout, top, index):
    found = set()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.trans.disp.x, text.trans.disp.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer")
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="GDS to compare")
    parser.add_argument("--top", help="top cell name, where a file has several")
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--expect", help="layers that must differ, such as 'M2 V2 M3', or '' for none")
    options = parser.parse_args()

    started = time.time()
    try:
        # Read both layouts
        print(f"mask-diff: reading {options.first}", flush=True)
        first, first_top, first_layers = read_gds(options.first, options.top)
        print(f"mask-diff: reading {options.second}", flush=True)
        second, second_top, second_layers = read_gds(options.second, options.top)
        if abs(first.dbu - second.dbu) > 1e-12:
            raise MaskDiffError(f"database units differ: {first.dbu} and {second.dbu} um")
        if first_top.name != second_top.name:
            print(f"mask-diff: note, top cells differ: {first_top.name} and {second_top.name}")
        first_counts = flat_counts(first, first_top, first_layers)
        second_counts = flat_counts(second, second_top, second_layers)
        keys = sorted(set(first_layers) | set(second_layers), key=layer_order)
        print(f"mask-diff: {len(keys)} layers, top cell {first_top.name}, "
              f"tiles of {TILE_UM:g} um on {options.threads} threads", flush=True)

        # XOR every layer in tiles, with each layer's merged result kept whole
        # Tiles cut a difference polygon at their edges, so the pieces are
        # merged again before they are counted.
        processor = db.TilingProcessor()
        processor.dbu = first.dbu
        processor.tile_size(TILE_UM, TILE_UM)
        processor.threads = options.threads
        results = {}
        for number, key in enumerate(keys):
            for side, layout, top, layers in (("a", first, first_top, first_layers),
                                              ("b", second, second_top, second_layers)):
                if key in layers:
                    processor.input(f"{side}{number}", top.begin_shapes_rec(layers[key]))
                else:
                    processor.input(f"{side}{number}", db.Region())
            results[key] = db.Region()
            processor.output(f"x{number}", results[key])
            processor.queue(f"_output(x{number}, a{number} ^ b{number})")
        processor.execute("mask-diff")

        # Report each layer
        changed = []
        for number, key in enumerate(keys):
            difference = results[key]
            difference.merge()
            area = difference.area() * first.dbu * first.dbu
            first_texts = flat_texts(first, first_top, first_layers.get(key))
            second_texts = flat_texts(second, second_top, second_layers.get(key))
            texts = len(first_texts ^ second_texts)
            name = layer_name(*key)
            presence = ""
            if key not in first_layers:
                presence = ", only in the second file"
            elif key not in second_layers:
                presence = ", only in the first file"
            shapes = f"{first_counts.get(key, 0)}/{second_counts.get(key, 0)}"
            print(f"{name:<12} {key[0]:>3}/{key[1]:<3} shapes {shapes:>17} xor {area:11.4f} um2 "
                  f"in {difference.count():7d} polygons, {texts} texts differ{presence}")
            if not difference.is_empty() or texts:
                changed.append(name)
    except (MaskDiffError, RuntimeError) as error:
        print(f"mask-diff: FAIL, {error}")
        return 2

    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"mask-diff: {time.time() - started:.1f} s, {memory:.0f} MB")
    print(f"masks changed: {len(changed)}" + (f" ({' '.join(changed)})" if changed else ""))

    # Hold the changed set to the expected one
    if options.expect is not None:
        expected = set(options.expect.replace(",", " ").split())
        if expected != set(changed):
            missing = " ".join(sorted(expected - set(changed))) or "none"
            extra = " ".join(name for name in changed if name not in expected) or "none"
            print(f"mask-diff: FAIL, changed set differs from the expected one "
                  f"(expected but unchanged: {missing}; changed but not expected: {extra})")
            return 1
        print("mask-diff: changed set matches the expected one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
