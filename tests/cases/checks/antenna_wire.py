"""Cases of the strict antenna check: one gate on a Metal1 wire.

Writes a GDS with a single transistor gate of 0.13 x 0.50 um whose poly
reaches a contact and a Metal1 wire. With --length 200 the wire's area is
40 um2 against the gate's 0.065 um2, a ratio of 615 over the deck's limit
of 200 for Metal1 (the bad case). With --length 20 the ratio is 62 (the
good twin). No diffusion joins the net, so the kit's deck and the strict
copy see the same net. Layers by the kit's layer table: Activ 1/0,
GatPoly 5/0, Cont 6/0, Metal1 8/0.

Generated at run time by tests/cases/checks/expect_fail.py; no GDS of it
is committed.
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--length", type=float, required=True, help="Metal1 wire length in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    layer = lambda number: layout.layer(number, 0)
    box = lambda x1, y1, x2, y2: db.DBox(x1, y1, x2, y2)
    # Activ with a gate of 0.13 x 0.50 um across it
    top.shapes(layer(1)).insert(box(0.0, 0.0, 1.0, 0.5))
    top.shapes(layer(5)).insert(box(0.435, -0.18, 0.565, 0.68))
    # Poly out to a contact pad on the field, contact and Metal1 over it
    top.shapes(layer(5)).insert(box(0.39, 0.68, 0.61, 1.30))
    top.shapes(layer(6)).insert(box(0.41, 0.95, 0.57, 1.11))
    top.shapes(layer(8)).insert(box(0.36, 0.90, 0.62, 1.16))
    # The wire, 0.20 um wide
    top.shapes(layer(8)).insert(box(0.39, 1.16, 0.59, 1.16 + args.length))
    layout.write(args.out)


if __name__ == "__main__":
    main()
