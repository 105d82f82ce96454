import json
import os
import sys

# nextpnr runs a hook as __main__ without its folder on sys.path, so the
# folder is added from __file__ before the shared helper is imported.
HOOK_FOLDER = os.path.dirname(os.path.abspath(__file__))
if HOOK_FOLDER not in sys.path:
    sys.path.append(HOOK_FOLDER)
from nextpnr_binding import listed


cells = []
for name, cell in listed(ctx.cells):
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    cells.append([str(name), str(cell.type), location.x, location.y])

# die size from the bels themselves
width = 0
height = 0
for bel in listed(ctx.getBels()):
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    height = max(height, location.y + 1)

with open(os.environ["PLACEMENT_DUMP"], "w") as handle:
    json.dump({"width": width, "height": height, "cells": cells}, handle)
