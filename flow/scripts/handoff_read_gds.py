"""Read back a hand-off GDS: its top cell, the cells placed in it, and its layers."""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL handoff_read_gds: {message}")
    sys.exit(1)


def placements(layout, top):
    # Placements of every cell under top, arrays counted element by element; parents come first
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts.get(index, 0) * instance.size()
    return counts


def cell_count(text):
    name, _, count = text.partition("=")
    if not name or not count.isdigit():
        raise argparse.ArgumentTypeError(f"{text} is not CELL=COUNT")
    return name, int(count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--held", type=cell_count, action="append", default=[],
                        help="CELL=COUNT: placed COUNT times under the top, with shapes of its own")
    parser.add_argument("--placed", type=cell_count, action="append", default=[],
                        help="CELL=COUNT: placed COUNT times, shapes or not (the kit's SRAMs have none)")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"{args.gds}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds}: top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    box = top.dbbox()
    layers = layout.layer_indexes()
    print(f"handoff_read_gds: {args.gds}")
    print(f"handoff_read_gds: top cell {args.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {len(layers)} layers")
    if not layers or box.empty():
        fail(f"{args.top} is empty")

    counts = placements(layout, top)
    failed = 0
    for (name, count), held in [(item, True) for item in args.held] + [(item, False) for item in args.placed]:
        cell = layout.cell(name)
        found = counts.get(cell.cell_index(), 0) if cell is not None else 0
        shaped = 0
        if cell is not None:
            shaped = sum(not cell.begin_shapes_rec(layer).at_end() for layer in layers)
        print(f"handoff_read_gds: {name} placed {found} times (expected {count}), shapes on {shaped} layers")
        if found != count or (held and shaped == 0):
            failed += 1
    if failed:
        fail(f"{failed} cells missing, empty or placed a wrong number of times")
    print(f"handoff_read_gds: {args.top} passes")


if __name__ == "__main__":
    main()
