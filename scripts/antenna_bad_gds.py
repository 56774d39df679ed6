"""Writes the bad input of the GDS antenna check: three gates on long wires.

usage: $PYTHON_EXE scripts/antenna_bad_gds.py OUT.gds

Each gate is 0.5 x 0.5 um of GatPoly over Activ, contacted on its poly and
joined through Metal1, Via1, Metal2 and Via2 to a Metal3 wire of 0.5 x 200
um, a ratio of 400 on Metal3 against the limit of 200. Gate A, at x = 0, has
no diffusion on its net. Gate B, at x = 400, has a 2 x 2 um diffusion joined
to its Metal1, so it is protected from Metal1 up. Gate C, at x = 800, has the
same diffusion joined only through Metal4, so that its Metal3 wire is etched
with no diffusion on it; the kit's own deck counts C as protected. The check
must mark A and C and leave B.
"""
import sys

import klayout.db as db

LAYERS = {'Activ': (1, 0), 'GatPoly': (5, 0), 'Cont': (6, 0), 'Metal1': (8, 0), 'Metal2': (10, 0),
          'Via1': (19, 0), 'Via2': (29, 0), 'Metal3': (30, 0), 'Via3': (49, 0), 'Metal4': (50, 0)}


def main(out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('antenna_bad')
    index = {name: layout.layer(*ln) for name, ln in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))

    def stack(x1, y1, x2, y2, top):
        # Metal1 up to the named metal over one box, a 0.19 um cut between each pair
        order = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4']
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        for name in order[:order.index(top) + 1]:
            if name.startswith('Via'):
                box(name, cx - 0.095, cy - 0.095, cx + 0.095, cy + 0.095)
            else:
                box(name, x1, y1, x2, y2)

    for n, diode in enumerate((None, 'Metal1', 'Metal4')):
        x = 400.0 * n
        # transistor: Activ 1.5 x 0.5, GatPoly 0.5 wide across it and out to a contact
        box('Activ', x, 0, x + 1.5, 0.5)
        box('GatPoly', x + 0.5, -0.5, x + 1.0, 2.0)
        box('Cont', x + 0.67, 1.52, x + 0.83, 1.68)
        stack(x + 0.5, 1.4, x + 1.0, 1.8, 'Metal3')
        box('Metal3', x + 0.5, 1.4, x + 200.5, 1.9)
        if diode is None:
            continue
        # diffusion 2 x 2 um at y = 10, contacted
        box('Activ', x + 10, 10, x + 12, 12)
        box('Cont', x + 10.92, 10.92, x + 11.08, 11.08)
        if diode == 'Metal1':
            box('Metal1', x + 10.5, 10.5, x + 11.5, 11.5)
            box('Metal1', x + 0.5, 1.4, x + 11.5, 1.8)
            box('Metal1', x + 10.5, 1.4, x + 11.5, 11.5)
        else:
            # up to Metal4 over the diffusion, across to the gate's Metal3 and down to it
            stack(x + 10.5, 10.5, x + 11.5, 11.5, 'Metal4')
            box('Metal4', x + 10.5, 1.4, x + 11.5, 11.5)
            box('Via3', x + 10.905, 1.555, x + 11.095, 1.745)
    layout.write(out)


if __name__ == '__main__':
    main(sys.argv[1])
