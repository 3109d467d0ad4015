import argparse
import sys
from collections import Counter

import odb


def fail(message):
    sys.exit("abstract: FAIL " + message)


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect(box, dbu, die):
    return tuple(microns(v, dbu) for v in
                 (box[0] - die.xMin(), box[1] - die.yMin(), box[2] - die.xMin(), box[3] - die.yMin()))


def inside(box, boxes):
    return any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3] for o in boxes)


def side(box, die):
    sides = []
    if box[0] == die.xMin():
        sides.append("west")
    if box[2] == die.xMax():
        sides.append("east")
    if box[1] == die.yMin():
        sides.append("south")
    if box[3] == die.yMax():
        sides.append("north")
    return sides


def supply_shapes(block):
    """(layer, box) of every supply wire and via shape"""
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    shapes.append((sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                # One rectangle a layer for each via, the cut array's outline on its cut layer
                outlines = {}
                for box in via.getBoxes():
                    name = box.getTechLayer().getName()
                    b = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                    o = outlines.get(name, b)
                    outlines[name] = (min(o[0], b[0]), min(o[1], b[1]), max(o[2], b[2]), max(o[3], b[3]))
                shapes.extend(outlines.items())
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--signal-top", required=True, help="highest signal routing layer")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
    if args.signal_top not in routing:
        fail(f"{args.signal_top} is no routing layer of the technology")
    signal_top = layers.index(args.signal_top)

    # PINS
    pins = []
    placed = Counter()
    pin_boxes = {}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        name = bterm.getName()
        shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            fail(f"port {name} has no pin shape")
        supply = bterm.getSigType() in ("POWER", "GROUND")
        if not supply:
            for layer, box in shapes:
                if not side(box, die):
                    fail(f"port {name} on {layer} does not reach the die's edge")
                placed[(side(box, die)[0], layer)] += 1
        for layer, box in shapes:
            pin_boxes.setdefault(layer, []).append(box)
        pins.append((name, bterm.getIoType(), bterm.getSigType(), shapes))

    # OBSTRUCTIONS
    # Every layer up to the signal top is taken whole. Above it only the supply straps and their vias
    # are taken, less what the pins already show, so the chip can route between the straps.
    obstructions = {layer: [(die.xMin(), die.yMin(), die.xMax(), die.yMax())] for layer in layers[:signal_top + 1]
                    if layer in routing}
    above = set(layers[signal_top + 2:])
    wires = {}
    for layer, box in supply_shapes(block):
        if layer in above:
            wires.setdefault(layer, set()).add(box)
    for layer in layers[signal_top + 2:]:
        kept = []
        for box in sorted(wires.get(layer, ())):
            if inside(box, pin_boxes.get(layer, [])) or inside(box, kept):
                continue
            kept.append(box)
        if kept:
            obstructions[layer] = kept

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", f"  DATABASE MICRONS {dbu} ;",
             "END UNITS", "", f"MACRO {block.getName()}", "  CLASS BLOCK ;", f"  FOREIGN {block.getName()} 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {microns(die.dx(), dbu)} BY {microns(die.dy(), dbu)} ;", "  SYMMETRY X Y ;"]
    for name, direction, use, shapes in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer in sorted({layer for layer, _ in shapes}, key=layers.index):
            lines.append(f"      LAYER {layer} ;")
            lines += ["        RECT %s %s %s %s ;" % rect(box, dbu, die) for lay, box in shapes if lay == layer]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in sorted(obstructions, key=layers.index):
        lines.append(f"    LAYER {layer} ;")
        lines += ["      RECT %s %s %s %s ;" % rect(box, dbu, die) for box in obstructions[layer]]
    lines += ["  END", f"END {block.getName()}", "", "END LIBRARY"]
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    signals = sum(1 for pin in pins if pin[2] not in ("POWER", "GROUND"))
    print(f"abstract: {signals} signal pins, " + ", ".join(f"{count} {where} on {layer}"
                                                        for (where, layer), count in sorted(placed.items())))
    print(f"abstract: supply pins " + ", ".join(f"{pin[0]} {len(pin[3])} shapes on "
                                                f"{'/'.join(sorted({shape[0] for shape in pin[3]}))}"
                                                for pin in pins if pin[2] in ("POWER", "GROUND")))
    print("abstract: obstructions " + ", ".join(f"{layer} {'whole' if layer in routing and layers.index(layer) <= signal_top else len(boxes)}"
                                                 for layer, boxes in sorted(obstructions.items(), key=lambda item: layers.index(item[0]))))
    print(f"abstract: wrote {args.lef}")


main()
