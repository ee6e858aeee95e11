import os
import re
import sys

import klayout.db as db

# V9 sits above M9 and goes with it. The kit's map gives the Pad layer no GDS
# number, so it cannot be checked in the stream.
REMOVED = ["V7", "M8", "V8", "M9", "V9"]


def fail(text):
    print(text)
    print("REMOVED LAYERS FAIL")
    sys.exit(1)


# The platform's own technology has the removed layers taken out of its map,
# so the numbers are read from the kit's original file.
def kit_layers():
    kit = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lyt = os.path.join(kit, "KLayout", "asap7.lyt")
    if not os.path.isfile(lyt):
        fail(f"no KLayout technology at {lyt}")
    technology = db.Technology()
    technology.load(lyt)

    # Each object is held in a name, because KLayout frees a temporary that
    # is only passed along and the next call then fails.
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    layer_map = lefdef.layer_map
    layers = {}
    for line in layer_map.to_string().splitlines():
        match = re.match(r"^\s*'?([\w.]+)\s*:\s*(\d+)/(\d+)", line)
        if match and match.group(1).split(".")[0] in REMOVED:
            layers[(int(match.group(2)), int(match.group(3)))] = (match.group(1).split(".")[0], match.group(1))
    missing = [name for name in REMOVED if name not in {entry for _, entry in layers.values()}]
    if missing:
        fail(f"{lyt} maps no GDS layer to {' '.join(missing)}")
    return layers


def main():
    layers = kit_layers()
    path = os.environ["CHECK_GDS"]
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        fail(f"{path} holds no cell")

    # shapes of every kind in every cell
    counts = {name: 0 for name in REMOVED}
    holders = {name: set() for name in REMOVED}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in layers:
            continue
        base = layers[key][0]
        for cell in layout.each_cell():
            shapes = cell.shapes(index).size()
            if shapes:
                counts[base] += shapes
                holders[base].add(cell.name)

    # report
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    print(f"{path}: top cell {' '.join(tops)}, {layout.cells()} cells, {shapes} shapes")
    for name in REMOVED:
        numbers = " ".join(f"{number}/{datatype}" for (number, datatype), (base, _) in sorted(layers.items())
                           if base == name)
        cells = sorted(holders[name])
        where = ""
        if cells:
            where = f" in {', '.join(cells[:5])}"
            if len(cells) > 5:
                where += f" and {len(cells) - 5} more cells"
        print(f"{name:3} {numbers:22} {counts[name]:8d} shapes{where}")
    if any(counts.values()):
        print("REMOVED LAYERS FAIL")
        sys.exit(1)
    print("REMOVED LAYERS PASS")


if __name__ == "__main__":
    main()
