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

with open(os.environ["PLACEMENT_DUMP"], "w") as handle:
    json.dump({"width": ctx.getGridDimX(), "height": ctx.getGridDimY(), "cells": cells}, handle)
