import json
import os

# The iterators of this binding have no __iter__ of their own.
def listed(container):
    result = []
    iterator = iter(container)
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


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
