"""GDS of the top with the partition's own layout in each of its instances, in KLayout's Python"""

import argparse
import shutil
import sys

import klayout.db as db


# Shapes by layer and placed children of every cell below a cell, by name.
# The router's merge writes the shapes of a cell that both layouts hold
# twice over, so each distinct shape counts once.
def signature(layout, cell):
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            if child.shapes(layer).size():
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = frozenset(str(shape) for shape in child.shapes(layer).each())
        placed = sorted((instance.cell.name, str(instance.cplx_trans)) for instance in child.each_inst())
        found[child.name] = (shapes, placed)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--cell", default="corr_band")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    band = db.Layout()
    band.read(args.partition)
    source = band.cell(args.cell)
    if source is None or source.is_empty():
        raise ValueError(f"{args.partition} has no layout of {args.cell}")
    target = top.cell(args.cell)
    if target is None or target.parent_cells() == 0:
        raise ValueError(f"{args.top} places no {args.cell}")

    # The router's GDS step may already have merged the partition. It is
    # then kept as it is, once it matches the partition's own GDS.
    expected = signature(band, source)
    same = signature(top, target) == expected
    instances = sum(1 for _ in target.each_parent_inst())
    print(f"FIGURE {args.cell}_instances {instances}")
    print(f"FIGURE {args.cell}_cells {len(expected)}")
    if same:
        print(f"GDS {args.cell}: already merged in {args.top}, identical to {args.partition}")
        shutil.copyfile(args.top, args.out)
    else:
        print(f"GDS {args.cell}: merged from {args.partition}")
        target.clear()
        target.copy_tree(source)
        for index in target.called_cells():
            name = top.cell(index).name
            if "$" in name:
                raise ValueError(f"the merge renamed {name}, a cell that both layouts hold")
        if signature(top, target) != expected:
            raise ValueError(f"{args.cell} differs from {args.partition} after the merge")
        top.write(args.out)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL handoff_gds: {error}")
        sys.exit(1)
