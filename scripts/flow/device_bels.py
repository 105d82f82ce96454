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


sites = {"TRELLIS_COMB": [], "TRELLIS_FF": [], "DP16KD": []}
for bel in listed(ctx.getBels()):
    kind = str(ctx.getBelType(bel))
    if kind in sites:
        location = ctx.getBelLocation(bel)
        sites[kind].append([location.x, location.y])

with open(os.environ["DEVICE_BELS"], "w") as handle:
    json.dump(sites, handle)
