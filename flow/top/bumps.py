#!/usr/bin/env python3
# ============================================================================
# bumps.py : writes the top's bump feed points for sign-off
# ============================================================================

# Prints the [power] table of signoff/pcl.toml. Each rail has 16 um pads on a
# 50 um grid, VSS offset by half a pitch in both directions. The M9 straps of
# a rail stand 5 um apart and are 1.5 um wide (flow/top/pdn.tcl), so a pad
# covers three of them, and each is fed at three points 6 um apart.

PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 5.0
STRAP_WIDTH = 1.5
# 17 columns a rail fill the die of 841.32 um. M9 straps exist only over the
# core, from 3.888 to 837.432 um.
COLUMNS = 17
ROWS = 5
CORE_X = (3.888, 837.432)
RAILS = {
    "VDD": (20.388, 30.0),
    "VSS": (32.888, 55.0),
}

print("[power]")
print('mode = "func"')
for net, (x_first, y_first) in RAILS.items():
    print(f"sources.{net} = [")
    for row in range(ROWS):
        y_pad = y_first + row * PITCH
        for column in range(COLUMNS):
            x_pad = x_first + column * PITCH
            for strap in (-1, 0, 1):
                x = x_pad + strap * STRAP_PITCH
                if x - STRAP_WIDTH / 2 < CORE_X[0] or x + STRAP_WIDTH / 2 > CORE_X[1]:
                    continue
                assert abs(x - x_pad) + STRAP_WIDTH / 2 <= PAD / 2
                points = ", ".join(f'["M9", {x:7.3f}, {y_pad + offset:7.3f}]' for offset in (-6.0, 0.0, 6.0))
                print(f"  {points},")
    print("]")
