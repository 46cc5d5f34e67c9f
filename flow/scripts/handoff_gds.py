#!/usr/bin/env python3
"""Read back the hand-off GDS with KLayout and list its port labels."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--labels", required=True, help="write the top cell's labels here")
    parser.add_argument("--summary", required=True, help="write the outline and cell count here")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff_gds: {args.gds}: {layout.cells()} cells, top cells {', '.join(tops)}, dbu {layout.dbu} um")
    if tops != [args.top]:
        print(f"handoff_gds: FAIL, the top cell must be {args.top} alone")
        sys.exit(1)
    top = layout.top_cell()
    box = top.dbbox()
    print(f"handoff_gds: outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")

    # Collect the pin labels that the stream-out puts on the top cell
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.append(f"{shape.text.string}\t{info.layer}/{info.datatype}")
    with open(args.labels, "w") as handle:
        handle.write("".join(f"{row}\n" for row in sorted(labels)))
    with open(args.summary, "w") as handle:
        handle.write(f"{box.width():.3f} {box.height():.3f}\n{layout.cells()}\n{' '.join(sorted(empty))}\n")
    print(f"handoff_gds: {len(labels)} labels on the top cell; empty cells: {', '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
