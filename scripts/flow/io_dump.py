import json
import os
import sys

# nextpnr runs a hook as __main__ without its folder on sys.path, so the
# folder is added from __file__ before the shared helper is imported.
HOOK_FOLDER = os.path.dirname(os.path.abspath(__file__))
if HOOK_FOLDER not in sys.path:
    sys.path.append(HOOK_FOLDER)
from nextpnr_binding import listed


CLOCK_DRIVERS = {"EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "ECLKBRIDGECS"}
CLOCK_PORTS = {"CLK", "CLKI", "CLKFB", "ECLK", "ECLKI", "WCK"}


def text(value):
    return (value if isinstance(value, str) else str(value)).strip()


def pairs(mapping):
    return {text(item.first): text(item.second) for item in listed(mapping)}


def trace(net):
    uphill = {}
    for wire, pipmap in listed(net.wires):
        uphill[str(wire)] = None if pipmap.pip is None else str(ctx.getPipSrcWire(pipmap.pip))
    sinks = []
    for user in listed(net.users):
        path = []
        wire = str(ctx.getBelPinWire(user.cell.bel, user.port))
        while wire is not None and len(path) < 400:
            path.append(wire)
            wire = uphill.get(wire)
        sinks.append({"cell": user.cell.name, "type": user.cell.type, "port": user.port,
                      "bel": str(user.cell.bel), "path": path})
    driver = net.driver.cell
    return {"driver": {"cell": driver.name if driver else None,
                       "type": driver.type if driver else None,
                       "port": net.driver.port,
                       "bel": str(driver.bel) if driver else None},
            "sinks": sinks}


# PADS AND IOLOGIC
pads = {}
iologic = {}
for name, cell in listed(ctx.cells):
    if cell.type == "TRELLIS_IO":
        pads[name] = {"bel": str(cell.bel), "attrs": pairs(cell.attrs), "params": pairs(cell.params)}
    elif cell.type in ("IOLOGIC", "SIOLOGIC"):
        ports = {}
        for port, info in listed(cell.ports):
            if info.net is not None:
                ports[port] = info.net.name
        iologic[name] = {"bel": str(cell.bel), "params": pairs(cell.params), "ports": ports}

# CLOCK NETS
nets = {}
for name, net in listed(ctx.nets):
    driver = net.driver.cell
    if driver is None:
        continue
    clocked = any(user.port in CLOCK_PORTS for user in listed(net.users))
    if driver.type in CLOCK_DRIVERS or clocked:
        nets[name] = trace(net)

out_path = os.environ.get("IO_DUMP", "io_dump.json")
with open(out_path, "w") as handle:
    json.dump({"pads": pads, "iologic": iologic, "nets": nets}, handle, indent=1)
print(f"io_dump: {len(pads)} pads, {len(iologic)} IOLOGIC, {len(nets)} clock nets written to {out_path}")
