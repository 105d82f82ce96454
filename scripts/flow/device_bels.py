import json
import os
import sys

# nextpnr runs a hook as __main__ without its folder on sys.path, so the
# folder is added from __file__ before the shared helper is imported.
HOOK_FOLDER = os.path.dirname(os.path.abspath(__file__))
if HOOK_FOLDER not in sys.path:
    sys.path.append(HOOK_FOLDER)
from nextpnr_binding import listed


sites = {"TRELLIS_COMB": [], "TRELLIS_FF": [], "DP16KD": []}
for bel in listed(ctx.getBels()):
    kind = str(ctx.getBelType(bel))
    if kind in sites:
        location = ctx.getBelLocation(bel)
        sites[kind].append([location.x, location.y])

with open(os.environ["DEVICE_BELS"], "w") as handle:
    json.dump(sites, handle)
