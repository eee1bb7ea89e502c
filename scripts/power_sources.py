#!/usr/bin/env python3
"""Print the [power] sources of signoff/pbf.toml: the bumps of each rail as
points on the top's M9 straps under each bump's pad."""

# Top mesh on M9 (flow/pbf/settings.tcl): VSS strap centres at 6.3 um plus
# multiples of 5.4 um, VDD 2.7 um further on
STRAP_PITCH = 5.4
STRAP_FIRST = {"VSS": 6.3, "VDD": 9.0}
STRAP_WIDTH = 1.6

# Bumps: each rail every 43.2 um both ways, VSS between those of VDD. The
# rows start low enough that each rail gets seven of them.
BUMP_PITCH = 43.2
BUMP_FIRST = {"VDD": (9.0, 8.64), "VSS": (27.9, 29.84)}
PAD = 16.0
POINT_STEP = 6.0
DIE = (545.4, 298.08)


def straps_under(rail, centre):
    half = PAD / 2 - STRAP_WIDTH / 2
    x = STRAP_FIRST[rail]
    found = []
    while x < DIE[0]:
        if abs(x - centre) <= half + 1e-6:
            found.append(round(x, 3))
        x += STRAP_PITCH
    return found


def points(rail):
    x0, y0 = BUMP_FIRST[rail]
    result = []
    y = y0
    while y + PAD / 2 <= DIE[1]:
        x = x0
        while x + PAD / 2 <= DIE[0]:
            for strap in straps_under(rail, x):
                for step in (-POINT_STEP, 0.0, POINT_STEP):
                    result.append((strap, round(y + step, 3)))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return result


def main():
    for rail in ("VDD", "VSS"):
        items = [f'["M9", {x:g}, {y:g}]' for x, y in points(rail)]
        print(f"sources.{rail} = [")
        for start in range(0, len(items), 3):
            print("  " + ", ".join(items[start:start + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
