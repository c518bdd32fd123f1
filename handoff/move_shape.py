#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS file with one shape moved.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", required=True, help="L/D")
    parser.add_argument("--offset", default="1,0", help="DX,DY in um")
    parser.add_argument("--cell", help="take the shape from an instance of this cell placed in the top")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    index = layout.layer(*(int(number) for number in args.layer.split("/")))
    move = db.DTrans(*(float(number) for number in args.offset.split(",")))

    # SHAPE IN THE TOP
    if not args.cell and not top.shapes(index).is_empty():
        shape = next(top.shapes(index).each())
        print(f"moved {args.layer} {shape.dbbox()} in {top.name} by {move.disp} um")
        shape.transform(move)
        layout.write(args.output)
        return 0

    # SHAPE OF ONE INSTANCE
    # The shape is moved in a copy of the cell and only this one instance is pointed at the copy,
    # so every other instance of the cell keeps the original.
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if instance.size() == 1 and not cell.shapes(index).is_empty() and args.cell in (None, cell.name):
            chosen = instance
            break
    if chosen is None:
        print(f"no shape on {args.layer} in {top.name} or in a single instance placed in it")
        return 1
    cell = chosen.cell
    variant = cell.dup()
    shape = next(variant.shapes(index).each())
    print(f"moved {args.layer} {shape.dbbox()} of {cell.name} at {chosen.dcplx_trans.disp} by {move.disp} um,"
          f" in the copy {variant.name}")
    shape.transform(move)
    chosen.cell_index = variant.cell_index()
    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
