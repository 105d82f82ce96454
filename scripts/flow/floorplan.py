import json
import os
import re

# The regions and the name rules are in constraints/floorplan.json, which
# the placement check reads too. The first matching rule wins.
plan = json.load(open(os.environ["FLOORPLAN"]))
rules = [(re.compile(pattern), region) for pattern, region in plan["rules"]]


# The iterators of this binding have no __iter__ of their own.
def listed(container):
    result = []
    iterator = iter(container)
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


for region, (x0, y0, x1, y1) in plan["regions"].items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region in plan["regions"]}
counts["free"] = 0
counts["fixed"] = 0
for name, cell in listed(ctx.cells):
    name = str(name)
    if cell.bel is not None:
        counts["fixed"] += 1
        continue
    region = next((region for pattern, region in rules if pattern.match(name)), None)
    if region is None:
        counts["free"] += 1
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

print("floorplan: " + ", ".join(f"{key} {value}" for key, value in counts.items()))
