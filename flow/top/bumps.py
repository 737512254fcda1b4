#!/usr/bin/env python3
# ============================================================================
# bumps.py : writes the top's bump feed points for sign-off
# ============================================================================

# Prints the [power] table of signoff/pcl.toml. Each rail has 16 um pads on a
# 50 um grid, VSS offset by half a pitch in both directions, and each pad
# feeds its M9 strap at three points 6 um apart.

PITCH = 50.0
# 17 columns a rail fill the die of 841.32 um, the last VSS pad ending at
# 840.888 um
COLUMNS = 17
ROWS = 5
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
            x = x_first + column * PITCH
            points = ", ".join(f'["M9", {x:7.3f}, {y_pad + offset:7.3f}]' for offset in (-6.0, 0.0, 6.0))
            print(f"  {points},")
    print("]")
