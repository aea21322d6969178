# ==============================================================================
# make_gds.py    Failing layout for the latch-up deck
# ==============================================================================

import sys

import klayout.db as db

TOP = "latchup_bad"

ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
PSD     = (14, 0)
NWELL   = (31, 0)

CONT_SIZE = 0.16

# ------------------------------------------------------------------------------
# Shapes in um, one row for each rule
# ------------------------------------------------------------------------------

# LU.a: a 40 um P+ strip in an NWell whose only tap sits at its left end
NWELL_TIE_FAR = [
    (NWELL, (0.0, 0.0, 50.0, 6.0)),
    (ACTIV, (1.0, 1.0, 3.0, 5.0)),
    (CONT,  (1.5, 2.5)),
    (ACTIV, (5.0, 1.0, 45.0, 5.0)),
    (PSD,   (4.7, 0.7, 45.3, 5.3)),
    (CONT,  (5.5, 2.5)),
]

# LU.d: a 28 um NWell tap with one contact at its left end
NWELL_TAP_LONG = [
    (NWELL, (0.0, 10.0, 30.0, 16.0)),
    (ACTIV, (1.0, 12.0, 29.0, 14.0)),
    (CONT,  (1.3, 12.9)),
]

# LU.d1: a 28 um substrate tie with one contact at its left end
SUBSTRATE_TIE_LONG = [
    (ACTIV, (1.0, 20.0, 29.0, 22.0)),
    (PSD,   (0.7, 19.7, 29.3, 22.3)),
    (CONT,  (1.3, 20.9)),
]

# LU.c: an 18 um n-type tie butted to the source of a PMOS, no contact of
# its own, the source contact at its right end
BUTTED_NWELL_TIE = [
    (NWELL,   (-1.0, 29.0, 25.0, 38.0)),
    (ACTIV,   (0.0, 31.0, 22.0, 35.0)),
    (PSD,     (18.0, 30.7, 22.3, 35.3)),
    (GATPOLY, (20.0, 30.5, 20.15, 35.5)),
    (CONT,    (18.5, 32.9)),
    (CONT,    (21.0, 32.9)),
]

# LU.c1: an 18 um substrate tie butted to the source of an NMOS, no contact
# of its own, the source contact at its right end
BUTTED_SUBSTRATE_TIE = [
    (ACTIV,   (0.0, 41.0, 22.0, 45.0)),
    (PSD,     (-0.3, 40.7, 18.0, 45.3)),
    (GATPOLY, (20.0, 40.5, 20.15, 45.5)),
    (CONT,    (18.5, 42.9)),
    (CONT,    (21.0, 42.9)),
]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def box(place):
    if len(place) == 2:
        left, bottom = place
        return db.DBox(left, bottom, left + CONT_SIZE, bottom + CONT_SIZE)
    return db.DBox(*place)


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    rows = [NWELL_TIE_FAR, NWELL_TAP_LONG, SUBSTRATE_TIE_LONG, BUTTED_NWELL_TIE, BUTTED_SUBSTRATE_TIE]
    for row in rows:
        for layer, place in row:
            top.shapes(layout.layer(*layer)).insert(box(place))
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
