#!/usr/bin/env -S openroad -no_init -no_splash -python
import argparse
import os
import re
import sys
import traceback

import odb
from lef_abstract import Abstract, ParseError

EDGE_LAYER = {"west": "Metal3", "east": "Metal3", "south": "Metal2"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
BLOCK_LAYERS = ["OVERLAP", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
KEEPOUT_WIDTH = 0.2
KEEPOUT_HEIGHT = 0.25
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}


def port_table(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^Ports\n-+\n(.*?)^\w[^\n]*\n-+\n", text, re.S | re.M)
    if not match:
        raise ParseError(f"{path} has no Ports section")
    rows = re.split(r"^\s*\* - ", match[1], flags=re.M)[1:]
    ports = {}
    for row in rows:
        cells = [cell.strip() for cell in re.split(r"^\s*- ?", row, flags=re.M)]
        if len(cells) < 5:
            raise ParseError(f"{path}: port row {row.split()[0]} has {len(cells)} cells, expected 6")
        names, directions, width, edge = cells[0], cells[1], cells[2], cells[4]
        if names == "port":
            continue
        names = [name.strip() for name in names.split(",")]
        directions = [direction.strip() for direction in directions.split(",")]
        if len(names) != len(directions) or not width.isdigit() or edge not in EDGE_LAYER:
            raise ParseError(f"{path}: cannot read the port row of {cells[0]}")
        for name, direction in zip(names, directions):
            if direction not in DIRECTIONS:
                raise ParseError(f"{path}: {name} has direction {direction!r}")
            bits = [name] if width == "1" else [f"{name}[{bit}]" for bit in range(int(width))]
            for bit in bits:
                ports[bit] = (DIRECTIONS[direction], edge)
    if not ports:
        raise ParseError(f"{path}: no ports in the Ports table")
    return ports


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no database {path}")
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no block")
        block = chip.getBlock()
        micron = block.getDbUnitsPerMicron()
        self.die = tuple(value / micron for value in box(block.getDieArea()))
        self.core = tuple(value / micron for value in box(block.getCoreArea()))
        self.obstructions = sorted({tuple(value / micron for value in box(obstruction.getBBox()))
                                    for obstruction in block.getObstructions()})


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(r[0] <= x1 and x2 <= r[2] and r[1] <= y1 and y2 <= r[3] for r in rects):
                area += (x2 - x1) * (y2 - y1)
    return area


def shown(items, limit=5):
    return "; ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


def keepout(layout):
    if len(layout.obstructions) != 1:
        raise RuntimeError(f"the database holds {len(layout.obstructions)} obstruction rectangles, "
                           "expected the keep-out alone")
    return layout.obstructions[0]


def check_size(abstract, layout, ports):
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    ok = (layout.die[:2] == (0.0, 0.0) and abstract.origin == (0.0, 0.0)
          and abs(abstract.size[0] - width) < 5e-4 and abs(abstract.size[1] - height) < 5e-4)
    return ok, (f"SIZE {abstract.size[0]:.2f} x {abstract.size[1]:.2f} um, ORIGIN {abstract.origin[0]:g} "
                f"{abstract.origin[1]:g}, die {width:.2f} x {height:.2f} um at {layout.die[0]:g} {layout.die[1]:g}")


def check_signal_pins(abstract, layout, ports):
    signals = {name: pin for name, pin in abstract.pins.items() if name not in SUPPLIES}
    wrong = [f"{name} missing" for name in sorted(set(ports) - set(signals))]
    wrong += [f"{name} not in the port table" for name in sorted(set(signals) - set(ports))]
    for name in sorted(set(ports) & set(signals)):
        direction, edge = ports[name]
        pin = signals[name]
        if pin["use"] != "SIGNAL" or pin["direction"] != direction:
            wrong.append(f"{name} is {pin['direction']} {pin['use']} (wants {direction} SIGNAL)")
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
        for layer, rect in pin["shapes"]:
            gap = {"west": rect[0], "east": abstract.size[0] - rect[2], "south": rect[1]}[edge]
            touches = abs(gap) < 5e-4
            if layer != EDGE_LAYER[edge] or not touches:
                wrong.append(f"{name} on {layer} at {' '.join(f'{value:g}' for value in rect)} "
                             f"(wants the {edge} edge on {EDGE_LAYER[edge]})")
    if wrong:
        return False, f"{len(signals)} signal pins, wrong: {shown(wrong)}"
    counts = {edge: sum(1 for direction, side in ports.values() if side == edge) for edge in EDGE_LAYER}
    return True, ", ".join(f"{count} on the {edge} edge on {EDGE_LAYER[edge]}" for edge, count in counts.items())


def check_supply_pins(abstract, layout, ports):
    wrong = []
    straps = {}
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        if pin["use"] != use:
            wrong.append(f"{name} is USE {pin['use']} (wants {use})")
        layers = sorted({layer for layer, rect in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            wrong.append(f"{name} on {', '.join(layers) or 'no layer'} (wants {SUPPLY_LAYER} alone)")
        straps[name] = len(pin["shapes"])
    if wrong:
        return False, "; ".join(wrong)
    return True, ", ".join(f"{name} {count} shapes" for name, count in straps.items()) + f", all on {SUPPLY_LAYER}"


def check_chip_layer(abstract, layout, ports):
    found = [f"pin {name}" for name, pin in abstract.pins.items()
             if any(layer == CHIP_LAYER for layer, rect in pin["shapes"])]
    found += [f"{sum(1 for layer, rect in abstract.obstructions if layer == CHIP_LAYER)} obstructions"] \
        if any(layer == CHIP_LAYER for layer, rect in abstract.obstructions) else []
    if found:
        return False, f"on {CHIP_LAYER}: {shown(found)}"
    return True, f"no pin or obstruction on {CHIP_LAYER}"


def check_keepout(abstract, layout, ports):
    area = keepout(layout)
    core = layout.core
    # the floorplan rounds the keep-out outwards to whole sites and rows
    least = (core[2] - KEEPOUT_WIDTH * (core[2] - core[0]), core[3] - KEEPOUT_HEIGHT * (core[3] - core[1]),
             core[2], core[3])
    found = []
    if not (area[0] <= least[0] + 5e-4 and area[1] <= least[1] + 5e-4 and area[2] >= least[2] and area[3] >= least[3]):
        found.append(f"the database keep-out does not hold {KEEPOUT_WIDTH} x {KEEPOUT_HEIGHT} of the core "
                     f"in its north-east corner ({' '.join(f'{value:.2f}' for value in least)})")
    found += [f"{layer} obstruction {' '.join(f'{value:g}' for value in rect)}"
              for layer, rect in abstract.obstructions if overlaps(rect, area)]
    found += [f"pin {name} on {layer}" for name, pin in abstract.pins.items()
              for layer, rect in pin["shapes"] if overlaps(rect, area)]
    size = " ".join(f"{value:.2f}" for value in area)
    if found:
        return False, f"{len(found)} shapes in the keep-out {size}: {shown(found)}"
    return True, f"no obstruction or pin in the keep-out {size}"


def check_cover(abstract, layout, ports):
    area = keepout(layout)
    die = (0.0, 0.0) + abstract.size
    outside = union_area([die]) - union_area([area])
    wrong = []
    for name in BLOCK_LAYERS:
        rects = [rect for layer, rect in abstract.obstructions if layer == name]
        clipped = [(max(r[0], die[0]), max(r[1], die[1]), min(r[2], die[2]), min(r[3], die[3])) for r in rects]
        clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
        if clipped:
            cover = union_area(clipped + [area]) - union_area([area])
        else:
            cover = 0.0
        if cover < outside - 1e-3:
            wrong.append(f"{name} covers {cover:.0f} of {outside:.0f} um2")
    if wrong:
        return False, f"the block outside the keep-out is not fully obstructed: {shown(wrong)}"
    return True, f"{', '.join(BLOCK_LAYERS)} cover the block outside the keep-out ({outside:.0f} um2)"


CHECKS = [
    ("size", check_size),
    ("signal pins", check_signal_pins),
    ("supply pins", check_supply_pins),
    ("chip layer", check_chip_layer),
    ("keep-out", check_keepout),
    ("cover", check_cover),
]


def main():
    parser = argparse.ArgumentParser(description="hand-off abstract against the die, the keep-out and the ports")
    parser.add_argument("lef")
    parser.add_argument("database")
    parser.add_argument("interface", help="doc/interface.rst")
    args = parser.parse_args()

    try:
        abstract = Abstract(args.lef)
        ports = port_table(args.interface)
        layout = Layout(args.database)
    except Exception as error:
        print(f"FAIL read: {error}")
        return 1
    failed = 0
    for name, check in CHECKS:
        try:
            ok, message = check(abstract, layout, ports)
        except Exception as error:
            ok, message = False, f"could not run: {error!r}"
            traceback.print_exc(file=sys.stderr)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {message}")
        failed += not ok
    print(f"{'FAIL' if failed else 'PASS'} check_lef {args.lef}: {len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    sys.stderr.flush()
    # openroad turns SystemExit into a traceback and exit code 1
    os._exit(code)
