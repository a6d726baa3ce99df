#!/usr/bin/env python3
# ============================================================================
# bumps.py : supply feed points of the top's IR analysis
# ============================================================================

"""Print the sources.VDD and sources.VSS lists of signoff/dcmp_top.toml.

Each rail has 16 um bump pads on a 43.2 um by 60 um grid, the VSS grid
moved by 18.9 um in x and by 30 um in y, so that every pad is centred on a
strap of its rail. A pad feeds every M9 strap of its rail that lies under
it, at three points 6 um apart along the strap. The strap geometry follows
the top's power grid settings.
"""

import sys

DIE_WIDTH = 414.936
DIE_HEIGHT = 250.29

# M9 straps: first centre of each rail and the pitch, in um
STRAP_PITCH = 5.4
STRAP_WIDTH = 1.7
STRAP_FIRST = {"VSS": 4.16, "VDD": 6.86}

# Bump pads: first centre of each rail, pitch and size, in um
PAD_PITCH_X = 43.2
PAD_PITCH_Y = 60.0
PAD_SIZE = 16.0
PAD_FIRST = {"VDD": (12.26, 35.0), "VSS": (31.16, 5.0)}
POINT_STEP = 6.0
EDGE = 2.0


def straps(rail):
    centre = STRAP_FIRST[rail]
    while centre + STRAP_WIDTH / 2 < DIE_WIDTH:
        yield centre
        centre += STRAP_PITCH


def points(rail):
    first_x, first_y = PAD_FIRST[rail]
    found = []
    pad_x = first_x
    while pad_x < DIE_WIDTH:
        pad_y = first_y
        while pad_y < DIE_HEIGHT:
            for strap in straps(rail):
                if abs(strap - pad_x) + STRAP_WIDTH / 2 > PAD_SIZE / 2:
                    continue
                for step in (-POINT_STEP, 0.0, POINT_STEP):
                    y = pad_y + step
                    if EDGE <= y <= DIE_HEIGHT - EDGE:
                        found.append((round(strap, 3), round(y, 3)))
            pad_y += PAD_PITCH_Y
        pad_x += PAD_PITCH_X
    return found


def main():
    print("# Written by signoff/bumps.py; edit that script, not these lines")
    for rail in ("VDD", "VSS"):
        found = points(rail)
        if not found:
            sys.exit(f"bumps.py: no feed point on {rail}")
        print(f"sources.{rail} = [")
        for start in range(0, len(found), 6):
            row = ", ".join(f'["M9", {x}, {y}]' for x, y in found[start:start + 6])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
