import json
import os
import re
import sys

# nextpnr runs a hook as __main__ without its folder on sys.path, so the
# folder is added from __file__ before the shared helper is imported.
HOOK_FOLDER = os.path.dirname(os.path.abspath(__file__))
if HOOK_FOLDER not in sys.path:
    sys.path.append(HOOK_FOLDER)
from nextpnr_binding import listed


SOURCES_KEPT = 4
CONE_ROOTS = ("ev_strobe", "core.ev_strobe")
DP16KD_SIDE = re.compile(r"(DI|DO|AD|CE|OCE|WE|CS|RST)([AB])")

sys.setrecursionlimit(50000)


def text(value):
    return (value if isinstance(value, str) else str(value)).strip()


CELLS = {}
for name, cell in listed(ctx.cells):
    ports = {}
    for port, info in listed(cell.ports):
        if info.net is not None:
            ports[port] = (info.net.name, int(info.type))
    CELLS[name] = {"type": cell.type, "ports": ports,
                   "params": {text(item.first): text(item.second) for item in listed(cell.params)}}

NET_DRIVER = {}
NET_USERS = {}
for name, net in listed(ctx.nets):
    driver = net.driver.cell
    if driver is not None:
        NET_DRIVER[name] = (driver.name, net.driver.port)
    NET_USERS[name] = [(user.cell.name, user.port) for user in listed(net.users)]


def is_input(cell, port):
    return CELLS[cell]["ports"][port][1] == 0


def event(cell, clock_port):
    ports = CELLS[cell]["ports"]
    if clock_port not in ports:
        return None
    inverted = CELLS[cell]["params"].get(f"{clock_port}MUX", "") == "INV"
    return f"{'negedge' if inverted else 'posedge'} {ports[clock_port][0]}"


# CELL CLASSES
# Mirrors the classes nextpnr gives the cells of this design: which output
# is launched by which clock, and which inputs pass straight through.
def register_clock(cell, port):
    kind = CELLS[cell]["type"]
    if kind == "TRELLIS_FF" and port == "Q":
        return "CLK"
    if kind == "DP16KD":
        match = DP16KD_SIDE.match(port)
        if match:
            return f"CLK{match.group(2)}"
    if kind in ("IOLOGIC", "SIOLOGIC") and port.startswith("RXDATA"):
        return "CLK"
    return None


def through_inputs(cell, port):
    kind = CELLS[cell]["type"]
    ports = CELLS[cell]["ports"]
    if kind == "TRELLIS_COMB":
        if CELLS[cell]["params"].get("MODE") == "DPRAM":
            return [pin for pin in ("A", "B", "C", "D") if pin in ports]
        return [pin for pin in ports if is_input(cell, pin) and pin not in ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")]
    if kind == "TRELLIS_RAMW":
        return [pin for pin in ports if is_input(cell, pin)]
    return None


def capture_clock(cell, port):
    kind = CELLS[cell]["type"]
    if kind == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR"):
        return "CLK"
    if kind == "TRELLIS_COMB" and port in ("WD", "WRE", "WAD0", "WAD1", "WAD2", "WAD3"):
        return "WCK"
    if kind == "DP16KD" and not port.startswith("CLK"):
        match = DP16KD_SIDE.match(port)
        return f"CLK{match.group(2)}" if match else None
    if kind in ("IOLOGIC", "SIOLOGIC") and (port.startswith("TXDATA") or port in ("LSR", "CE")):
        return "CLK"
    return None


# LAUNCH SETS
# Every net maps to the clock events that launch it and a few of the
# launching cells for each.
LAUNCH = {}


def launch(net):
    if net in LAUNCH:
        return LAUNCH[net]
    LAUNCH[net] = {}
    result = {}
    if net in NET_DRIVER:
        cell, port = NET_DRIVER[net]
        clock_port = register_clock(cell, port)
        passing = None if clock_port else through_inputs(cell, port)
        if clock_port:
            start = event(cell, clock_port)
            if start:
                result[start] = [cell]
        elif passing is not None:
            for pin in passing:
                for start, cells in launch(CELLS[cell]["ports"][pin][0]).items():
                    merged = result.setdefault(start, [])
                    merged.extend(name for name in cells if name not in merged)
        else:
            result["<async>"] = [cell]
    for start in result:
        result[start] = result[start][:SOURCES_KEPT]
    LAUNCH[net] = result
    return result


def cone(net, seen):
    if net in seen or net not in NET_DRIVER:
        return set()
    seen.add(net)
    cell, port = NET_DRIVER[net]
    if register_clock(cell, port):
        return {cell}
    passing = through_inputs(cell, port) or []
    found = set()
    for pin in passing:
        found |= cone(CELLS[cell]["ports"][pin][0], seen)
    return found


def clock_net(start):
    return start.split(" ", 1)[-1]


# ENDPOINTS
# Pins and the inputs of hard blocks without a clock are endpoints of
# nextpnr's <async> domain.
ASYNC_INPUTS = {"TRELLIS_IO": ("I", "T"), "ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST",)}
mixed = {}
crossings = []
endpoints = 0
for name in CELLS:
    for port, (net, _) in CELLS[name]["ports"].items():
        if not is_input(name, port):
            continue
        clock_port = capture_clock(name, port)
        capture = event(name, clock_port) if clock_port else None
        if capture is None and port in ASYNC_INPUTS.get(CELLS[name]["type"], ()):
            capture = "<async>"
        if capture is None:
            continue
        endpoints += 1
        starts = launch(net)
        if len(starts) > 1:
            mixed[net] = {"launch": sorted(starts), "sources": starts}
        if any(clock_net(start) != clock_net(capture) for start in starts):
            crossings.append({"cell": name, "port": port, "net": net, "capture": capture, "sources": starts})

# STROBE CONE
cones = {}
for name in CELLS:
    if CELLS[name]["type"] != "TRELLIS_FF" or "Q" not in CELLS[name]["ports"]:
        continue
    q_net = CELLS[name]["ports"]["Q"][0]
    if q_net not in CONE_ROOTS:
        continue
    inputs = {}
    for pin in ("DI", "M", "CE"):
        if pin in CELLS[name]["ports"]:
            inputs[pin] = sorted(cone(CELLS[name]["ports"][pin][0], set()))
    loads = []
    pending = [q_net]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for other, pin in NET_USERS.get(net, []):
            clock_port = capture_clock(other, pin)
            if clock_port:
                loads.append({"cell": other, "port": pin, "capture": event(other, clock_port),
                              "sources": sorted(cone(net, set()))})
                continue
            for output, (next_net, kind) in CELLS[other]["ports"].items():
                if kind == 1 and pin in (through_inputs(other, output) or []):
                    pending.append(next_net)
    cones[q_net] = {"cell": name, "clock": event(name, "CLK"), "inputs": inputs, "loads": loads}

out_path = os.environ.get("CROSSING_DUMP", "crossing_dump.json")
with open(out_path, "w") as handle:
    json.dump({"mixed_nets": mixed, "crossings": crossings, "cones": cones}, handle, indent=1, sort_keys=True)
print(f"crossing_dump: {endpoints} endpoints, {len(crossings)} of them crossings, {len(mixed)} nets launched "
      f"by more than one clock, {len(cones)} cones written to {out_path}")
