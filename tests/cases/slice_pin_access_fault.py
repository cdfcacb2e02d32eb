#!/usr/bin/env python3
# ==============================================================================
# slice_pin_access_fault.py  Bad slice abstract that the pin access check
# must reject
# ==============================================================================
#
# Writes the abstract as the flow wrote it before the ECO stage changed clk:
# clk only in the floorplan's shape, 0.012 um west of its M5 track and
# reaching 0.096 um beyond the north edge, and every obstruction reaching
# there too. The top's router found no access point for
# bist_done of the west column's slices with that abstract (DRT-0073).
#
# Usage: slice_pin_access_fault.py GOOD_LEF BAD_LEF

import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
height = float(size.group(2))
beyond = height + 0.096

pin = re.search(r"(PIN clk\n.*?END clk\n)", text, re.S)
if not pin:
    sys.exit("no clk pin in " + good)
rects = re.findall(r"(\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;)", pin.group(1))
if len(rects) != 2:
    sys.exit("clk has %d shapes, expected the floorplan's and the ECO stage's" % len(rects))
# The floorplan's shape is the one off the M5 tracks (centres at 0.012 um
# plus a multiple of 0.048 um), as it stood before the ECO stage ended it at
# the edge; the ECO stage's shape goes.
def off_track(rect):
    centre = (float(rect[1]) + float(rect[3])) / 2.0
    steps = (centre - 0.012) / 0.048
    return abs(steps - round(steps)) > 1e-6
floorplan = [r for r in rects if off_track(r)]
added = [r for r in rects if not off_track(r)]
if len(floorplan) != 1 or len(added) != 1:
    sys.exit("clk: expected one shape off the M5 tracks and one on them")
first, x0, y0, x1, y1 = floorplan[0][0], float(floorplan[0][1]), float(floorplan[0][2]), \
    float(floorplan[0][3]), float(floorplan[0][4])
bad_pin = pin.group(1).replace(added[0][0], "")
bad_pin = bad_pin.replace(first, "\n        RECT  %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, beyond))
text = text.replace(pin.group(1), bad_pin)

obs = re.search(r"(\n  OBS\n.*?\n  END\n)", text, re.S)
if not obs:
    sys.exit("no obstructions in " + good)
bad_obs, count = re.subn(r"(RECT\s+\S+\s+\S+\s+\S+\s+)(\S+)(\s*;)",
                         lambda m: m.group(1) + ("%.3f" % beyond if abs(float(m.group(2)) - height) < 1e-6
                                                 else m.group(2)) + m.group(3),
                         obs.group(1))
text = text.replace(obs.group(1), bad_obs)
open(bad, "w").write(text)
print("wrote %s: clk at %.3f to %.3f up to %.3f, %d obstructions to %.3f" % (bad, x0, x1, beyond, count, beyond))
