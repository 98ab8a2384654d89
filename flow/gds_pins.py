#!/usr/bin/env python3
"""Copy the top cell's pin shapes (datatype 16) to the drawn metal (datatype 20) of the same layer."""

import argparse

import klayout.db as db

# sky130 GDS layer numbers: li1 and met1 to met5
METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    copied = 0
    for number in METAL_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawn = layout.layer(number, DRAWN_DATATYPE)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    if copied == 0:
        raise SystemExit(f"{args.source}: no pin shapes on datatype {PIN_DATATYPE}")
    layout.write(args.target)
    print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWN_DATATYPE} in {top.name}")


if __name__ == "__main__":
    main()
