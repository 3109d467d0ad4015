import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

ROUTE_WORDS = {"(", ")", "NEW", ";", "+", "RECT", "VIRTUAL", "MASK"}


def fail(message):
    sys.exit("gds: FAIL " + message)


def def_contents(path):
    """Masters by instance count, and vias by placement count, as the DEF states them."""
    masters, vias = collections.Counter(), collections.Counter()
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[2]] += 1
            else:
                count_vias(statement, vias)
            statement = []
    return masters, vias


def count_vias(words, vias):
    # A via follows the closing bracket of a routing point, and DO n BY m makes it an array.
    for index in range(1, len(words)):
        if words[index - 1] != ")" or words[index] in ROUTE_WORDS:
            continue
        copies = 1
        if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
            copies = int(words[index + 2]) * int(words[index + 4])
        vias[words[index]] += copies


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def placements(cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt), for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros with no layout, kept as empty cells")
    args = parser.parse_args()
    start = time.time()

    # INPUTS
    # Every path is made absolute, because KLayout resolves a relative LEF path from the DEF's folder
    # and drops the vias it cannot find with a warning only.
    if os.path.exists(args.out):
        os.remove(args.out)
    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.paths_relative_to_cwd = True
    # Placement blockages and regions are no mask data, and the kit's map gives them no layer.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layer_map = options.lefdef_config.layer_map.to_string()

    # DEF
    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    if not layout.has_cell(args.top):
        fail(f"the DEF has no design {args.top}")
    top = layout.cell(args.top)
    masters, vias = def_contents(args.def_file)
    unknown_boxes = set(args.black_box) - set(masters)
    if unknown_boxes:
        fail(f"black boxes not placed in the DEF: {' '.join(sorted(unknown_boxes))}")
    # KLayout places a master missing from the LEFs as a dummy without a size, so flipped cells would
    # land in the wrong place.
    unknown_masters = set(masters) - lef_macros(args.lef)
    if unknown_masters:
        fail(f"masters in no LEF: {' '.join(sorted(unknown_masters))}")

    # CELL LAYOUTS
    # The LEF views of the cells and macros are cleared and the kit's layouts merged into the same
    # cells. A black box stays empty, as in the kit's own stream-out.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(os.path.abspath(path))
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)
    final_top = final.cell(args.top)

    # CELL CHECKS
    placed = placements(final_top)
    problems = []
    for master, count in sorted(masters.items()):
        if placed.get(master, 0) != count:
            problems.append(f"{master}: {count} in the DEF, {placed.get(master, 0)} in the GDS")
        elif master not in args.black_box and final.cell(master).is_empty():
            problems.append(f"{master}: no layout in any cell GDS")

    # VIA CHECKS
    placed_vias = collections.Counter({name[4:]: count for name, count in placed.items() if name.startswith("VIA_")})
    for via in sorted(set(vias) | set(placed_vias)):
        if placed_vias[via] != vias[via]:
            problems.append(f"via {via}: {vias[via]} in the DEF, {placed_vias[via]} in the GDS")

    # LAYER CHECKS
    # The reader gives a layer name outside the kit's map a free GDS number of its own.
    kit_layers = {(int(layer), int(datatype)) for layer, datatype in re.findall(r":\s*(\d+)/(\d+)", layer_map)}
    drawn = [final_top] + [final.cell("VIA_" + via) for via in placed_vias]
    for index in final.layer_indexes():
        info = final.get_info(index)
        if (info.layer, info.datatype) not in kit_layers and any(not cell.shapes(index).is_empty() for cell in drawn):
            problems.append(f"layer {info}: not in the kit's layer map")

    if problems:
        for problem in problems:
            print("gds: " + problem)
        fail(f"{len(problems)} differences between {args.def_file} and its stream, nothing written")

    # OUTPUT
    final.write(args.out)
    print(f"gds: {sum(masters.values())} instances of {len(masters)} masters "
          f"({', '.join(args.black_box) or 'no'} black boxes), {sum(vias.values())} vias of {len(vias)} kinds")
    print(f"gds: wrote {args.out}, {os.path.getsize(args.out) / 1e6:.1f} MB in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
