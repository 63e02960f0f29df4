"""Layers whose shapes differ between two GDS files of one block, for the masks that a metal-only fix
remakes. Prints one row a layer with the area of the XOR and fails when a layer that must stay differs.

usage: layer_diff.py BASE.gds FIXED.gds [--keep L/D ...]
"""

import os
import re
import sys

import klayout.db as kdb

# layer names from the kit's layer properties
def layer_names():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(path).read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def flat_layers(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return regions


def main():
    args = sys.argv[1:]
    if len(args) < 2:
        sys.exit(__doc__)
    keep = set()
    if "--keep" in args:
        at = args.index("--keep")
        keep = {tuple(int(part) for part in item.split("/")) for item in args[at + 1:]}
        args = args[:at]
    names = layer_names()
    base, fixed = flat_layers(args[0]), flat_layers(args[1])
    status = 0
    print("layer,name,base_shapes,fixed_shapes,xor_area_um2")
    for key in sorted(set(base) | set(fixed)):
        old = base.get(key, kdb.Region())
        new = fixed.get(key, kdb.Region())
        area = (old ^ new).area() / 1e6
        name = names.get(key, "")
        print(f"{key[0]}/{key[1]},{name},{old.count()},{new.count()},{area:.6f}")
        if area > 0 and key in keep:
            print(f"layer_diff: FAIL {key[0]}/{key[1]} {name} differs")
            status = 1
    changed = [names.get(k, f"{k[0]}/{k[1]}") for k in sorted(set(base) | set(fixed))
               if (base.get(k, kdb.Region()) ^ fixed.get(k, kdb.Region())).area() > 0]
    print("layer_diff: changed " + (" ".join(changed) if changed else "none"))
    sys.exit(status)


if __name__ == "__main__":
    main()
