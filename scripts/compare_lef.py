#!/usr/bin/env python3
"""Hold two abstract LEFs of one block to the same outline, pins and routing
obstructions.

The top's synthesis, floorplan and placement read the tile's placement
abstract, and its clock tree and later stages the final one
(flow/tile.mk, flow/top.mk). The top is only right if the two agree where
the top's tools read them: the macro's class, origin, size and symmetry,
every pin's direction, use and shapes, and the obstructions on routing and
cut layers. Obstructions on other layers (the threshold-voltage implants,
which follow the cells at the block's edge) may differ and are counted.

Usage: compare_lef.py PLACEMENT_LEF FINAL_LEF [--tech TECH_LEF]
Exits 0 when they agree, 1 on any difference, 2 on a file it can't read.
"""

import argparse
import os
import sys


def layer_types(tech_lef):
    """Layer name -> TYPE from the technology LEF."""
    types = {}
    layer = None
    with open(tech_lef) as handle:
        for raw in handle:
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "TYPE" and len(words) >= 2:
                types[layer] = words[1].rstrip(";")
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not types:
        raise ValueError(f"{tech_lef}: no layer types")
    return types


class LefError(Exception):
    pass


def parse(path):
    """Macros of an abstract LEF: name -> dict of header, pins, obstructions."""
    macros = {}
    macro = None
    pin = None
    section = None  # "pin", "port", "obs"
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            key = words[0]
            if macro is None:
                if key == "MACRO":
                    macro = {"header": {}, "pins": {}, "obs": {}}
                    macros[words[1]] = macro
                    name = words[1]
                elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    if key == "END" and len(words) > 1 and words[1] == "LIBRARY":
                        break
                else:
                    raise LefError(f"{where}: unparsed line: {raw.strip()}")
                continue
            if section is None:
                if key in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                    macro["header"][key] = " ".join(w for w in words[1:] if w != ";")
                elif key == "PIN":
                    pin = {"attrs": {}, "shapes": []}
                    macro["pins"][words[1]] = pin
                    section = "pin"
                elif key == "OBS":
                    section = "obs"
                    layer = None
                elif key == "END" and len(words) > 1 and words[1] == name:
                    macro = None
                else:
                    raise LefError(f"{where}: unparsed line: {raw.strip()}")
            elif section == "pin":
                if key in ("DIRECTION", "USE", "SHAPE"):
                    pin["attrs"][key] = " ".join(w for w in words[1:] if w != ";")
                elif key == "PORT":
                    section = "port"
                    layer = None
                elif key == "END":
                    section = None
                    pin = None
                else:
                    raise LefError(f"{where}: unparsed line: {raw.strip()}")
            elif section in ("port", "obs"):
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    if layer is None:
                        raise LefError(f"{where}: RECT before LAYER")
                    coords = tuple(round(float(w), 4) for w in words[1:5])
                    if len(coords) != 4:
                        raise LefError(f"{where}: RECT needs four numbers")
                    if section == "port":
                        pin["shapes"].append((layer, coords))
                    else:
                        macro["obs"].setdefault(layer, []).append(coords)
                elif key == "END":
                    section = "pin" if section == "port" else None
                else:
                    raise LefError(f"{where}: unparsed line: {raw.strip()}")
    if macro is not None or section is not None:
        raise LefError(f"{path}: ends inside a MACRO")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def compare(first, second, types):
    """Differences that the top's tools read, and the count of others."""
    differences = []
    others = 0
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            differences.append(f"macro {name} is in one file only")
            continue
        a, b = first[name], second[name]
        if a["header"] != b["header"]:
            differences.append(f"{name}: header {a['header']} against {b['header']}")
        for pin in sorted(set(a["pins"]) | set(b["pins"])):
            if pin not in a["pins"] or pin not in b["pins"]:
                differences.append(f"{name}: pin {pin} is in one file only")
                continue
            pa, pb = a["pins"][pin], b["pins"][pin]
            if pa["attrs"] != pb["attrs"]:
                differences.append(f"{name}: pin {pin} {pa['attrs']} against {pb['attrs']}")
            if sorted(pa["shapes"]) != sorted(pb["shapes"]):
                differences.append(f"{name}: pin {pin} shapes {sorted(pa['shapes'])} against {sorted(pb['shapes'])}")
        for layer in sorted(set(a["obs"]) | set(b["obs"])):
            rects_a = sorted(a["obs"].get(layer, []))
            rects_b = sorted(b["obs"].get(layer, []))
            if rects_a == rects_b:
                continue
            kind = types.get(layer)
            if kind is None:
                differences.append(f"{name}: obstruction layer {layer} is not in the technology LEF")
            elif kind in ("ROUTING", "CUT"):
                differences.append(f"{name}: {kind.lower()} obstructions on {layer} differ "
                                   f"({len(rects_a)} against {len(rects_b)} rectangles)")
            else:
                others += 1
    return differences, others


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placement_lef")
    parser.add_argument("final_lef")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    try:
        types = layer_types(args.tech)
        first = parse(args.placement_lef)
        second = parse(args.final_lef)
    except (OSError, ValueError, LefError) as error:
        print(f"compare_lef: FAIL, {error}")
        return 2
    differences, others = compare(first, second, types)
    pins = sum(len(macro["pins"]) for macro in first.values())
    for line in differences:
        print(f"compare_lef: {line}")
    if differences:
        print(f"compare_lef: FAIL, {len(differences)} differences between {args.placement_lef} and {args.final_lef}")
        return 1
    print(f"compare_lef: PASS, {pins} pins and the routing and cut obstructions agree; "
          f"obstructions differ on {others} other layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
