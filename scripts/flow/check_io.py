#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPO / "scripts"))
import gen_lpf  # noqa: E402

FABRIC_WIRE = re.compile(r"([HV]0\d[A-Z]\d{4}|J?[A-DFMQ]\d|JDI[A-D])")
BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")
VCCIO_NAME = {2.5: "2V5", 3.3: "3V3"}


def base(wire):
    return wire.rsplit("/", 1)[-1]


def fabric_wires(path):
    return [wire for wire in path if FABRIC_WIRE.fullmatch(base(wire))]


def bel_xy(bel):
    match = BEL.match(bel or "")
    if not match:
        return None
    return int(match.group(1)), int(match.group(2)), match.group(3)


class Checker:
    def __init__(self):
        self.failures = 0
        self.evidence = []

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1

    def note(self, text):
        self.evidence.append(text)


# INPUTS
def read_lpf(path):
    plan = {}
    text = path.read_text()
    for port, ball in re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', text):
        plan[port] = {"ball": ball, "settings": {}}
    for port, settings in re.findall(r'IOBUF PORT "([^"]+)" ([^;]+);', text):
        for setting in settings.split():
            key, value = setting.split("=")
            plan[port]["settings"][key] = value
    if not plan:
        raise SystemExit(f"check_io.py: no LOCATE constraints in {path}")
    return plan


def read_bank_vccio(config):
    banks = {}
    current = None
    for line in config.read_text().splitlines():
        match = re.match(r"\.tile \S+:BANKREF(\d+)", line)
        if match:
            current = int(match.group(1))
            continue
        if line.startswith(".tile"):
            current = None
        match = re.match(r"enum: BANK\.VCCIO (\S+)", line)
        if match and current is not None:
            banks[current] = match.group(1)
    return banks


# PADS
def check_pads(check, plan, dump, pins):
    pads = dump["pads"]
    wrong = []
    for port, want in sorted(plan.items()):
        cell = pads.get(f"{port}$tr_io")
        if cell is None:
            wrong.append(f"{port} has no pad cell")
            continue
        x, y, letter = bel_xy(cell["bel"])
        pin = pins.by_ball.get(want["ball"])
        if pin is None or (pin["col"], pin["row"], "PIO" + pin["pio"]) != (x, y, letter):
            wrong.append(f"{port} placed at {cell['bel']}, LPF says {want['ball']}")
        for key, value in want["settings"].items():
            if cell["attrs"].get(key) != value:
                wrong.append(f"{port} {key}={cell['attrs'].get(key)}, LPF says {value}")
    extra = sorted(name for name in pads if name.removesuffix("$tr_io") not in plan)
    if extra:
        wrong.append(f"pads without an LPF pin: {extra}")
    check.result("pads", not wrong, f"{len(plan)} ports at their LPF ball with their IOBUF settings"
                 if not wrong else "; ".join(wrong[:8]))


def check_vccio(check, config):
    banks = read_bank_vccio(config)
    wrong = []
    for bank, vccio in sorted(gen_lpf.BANK_VCCIO.items()):
        if banks.get(bank) != VCCIO_NAME[vccio]:
            wrong.append(f"bank {bank} is {banks.get(bank)} in the bitstream, plan says {vccio} V")
    check.result("bank vccio", not wrong, ", ".join(f"bank {b} {v}" for b, v in sorted(banks.items()))
                 if not wrong else "; ".join(wrong))


def check_iologic(check, plan, dump):
    iologic = dump["iologic"]
    pads = dump["pads"]
    wrong = []
    count = {"rx": 0, "tx": 0}
    for port in sorted(plan):
        role = "rx" if port.startswith("rx_pad") else "tx" if port.startswith("tx_pad") else None
        if role is None:
            continue
        cell = iologic.get(f"{port}$tr_io$IOL")
        if cell is None:
            wrong.append(f"{port} has no IOLOGIC")
            continue
        pad_x, pad_y, pad_letter = bel_xy(pads[f"{port}$tr_io"]["bel"])
        x, y, letter = bel_xy(cell["bel"])
        if (x, y, letter[-1]) != (pad_x, pad_y, pad_letter[-1]):
            wrong.append(f"{port} IOLOGIC at {cell['bel']} is not the pad's")
        params = cell["params"]
        ports = cell["ports"]
        if role == "rx":
            ok = (params.get("MODE") == "IDDRXN" and params.get("IDDRXN.MODE") == "IDDRX2"
                  and all(not ports.get(p, "$PACKER_GND_NET").startswith("$PACKER") for p in ("LOADN", "MOVE", "DIRECTION")))
        else:
            ok = params.get("MODE") == "ODDRXN" and params.get("ODDRXN.MODE") == "ODDRX2"
        if not ok or "ECLK" not in ports or "CLK" not in ports:
            wrong.append(f"{port} IOLOGIC mode {params.get('MODE')}/{params.get('IDDRXN.MODE')}/"
                         f"{params.get('ODDRXN.MODE')} ports {sorted(ports)}")
            continue
        count[role] += 1
    check.result("iologic", not wrong,
                 f"{count['rx']} rx pads with DELAYF and IDDRX2F, {count['tx']} tx pads with ODDRX2F"
                 if not wrong else "; ".join(wrong[:8]))


# CLOCK RESOURCES
def nets_by_driver(dump, cell_type, port=None):
    return {name: net for name, net in dump["nets"].items()
            if net["driver"]["type"] == cell_type and (port is None or net["driver"]["port"] == port)}


def check_edge_clocks(check, dump, width):
    wrong = []
    eclksync = nets_by_driver(dump, "ECLKSYNCB", "ECLKO")
    sides = {}
    for name, net in eclksync.items():
        x, _, _ = bel_xy(net["driver"]["bel"])
        bel = net["driver"]["bel"]
        side = "left" if x < width / 2 else "right"
        sides[side] = name
        buffers = [sink for sink in net["sinks"] if sink["type"] == "TRELLIS_ECLKBUF"]
        banks = set()
        for sink in buffers:
            if fabric_wires(sink["path"]):
                wrong.append(f"{name} reaches {sink['bel']} over general routing {fabric_wires(sink['path'])}")
            hops = [base(wire) for wire in sink["path"][1:-1]]
            banks.add(sink["bel"])
            check.note(f"{side} edge clock {name}: ECLKSYNCB {bel} drives {sink['bel']} via {' '.join(hops)}")
        if len(buffers) != 2:
            wrong.append(f"{name} drives {len(buffers)} bank edge clocks instead of 2")
        # bank ECLK to every IOLOGIC, and to the CLKDIVF
        for buffer in buffers:
            buffer_net = next((n for n, v in dump["nets"].items() if v["driver"]["cell"] == buffer["cell"]), None)
            if buffer_net is None:
                wrong.append(f"{buffer['cell']} drives nothing")
                continue
            users = dump["nets"][buffer_net]["sinks"]
            for sink in users:
                if fabric_wires(sink["path"]):
                    wrong.append(f"{buffer_net} reaches {sink['cell']} over general routing")
                sink_x = bel_xy(sink["bel"])[0]
                if (sink_x < width / 2) != (side == "left"):
                    wrong.append(f"{buffer_net} crosses to the other side at {sink['bel']}")
            kinds = sorted({f"{s['type']}.{s['port']}" for s in users})
            check.note(f"  {buffer_net}: {len(users)} loads ({', '.join(kinds)}), "
                       f"entry {base(users[0]['path'][-1]) if users else '-'}")
        # PLL output into the ECLKSYNCB
        source = next((v for v in dump["nets"].values()
                       for s in v["sinks"] if s["type"] == "ECLKSYNCB" and s["bel"] == net["driver"]["bel"]), None)
        if source is None or source["driver"]["type"] != "EHXPLLL":
            wrong.append(f"ECLKSYNCB {bel} is not fed by a PLL")
        else:
            sink = next(s for s in source["sinks"] if s["type"] == "ECLKSYNCB")
            if fabric_wires(sink["path"]):
                wrong.append(f"PLL to ECLKSYNCB {bel} over general routing")
            check.note(f"  ECLKSYNCB {bel} input: {source['driver']['bel']} {source['driver']['port']} via "
                       f"{' '.join(base(w) for w in sink['path'][1:-1])}")
    if set(sides) != {"left", "right"}:
        wrong.append(f"edge clocks found on sides {sorted(sides)}, expected left and right")
    check.result("edge clocks", not wrong, "one ECLKSYNCB per side, both banks of each side on dedicated ECLK wires"
                 if not wrong else "; ".join(wrong[:6]))


def check_link_clocks(check, dump, width):
    wrong = []
    dividers = nets_by_driver(dump, "CLKDIVF", "CDIVX")
    sides = set()
    for name, net in dividers.items():
        x, _, _ = bel_xy(net["driver"]["bel"])
        bel = net["driver"]["bel"]
        sides.add("left" if x < width / 2 else "right")
        dcc = [s for s in net["sinks"] if s["type"] == "DCCA"]
        if len(dcc) != 1 or fabric_wires(dcc[0]["path"]):
            wrong.append(f"{name} does not reach one DCCA on a dedicated path")
            continue
        check.note(f"link clock {name}: CLKDIVF {bel} to DCCA {dcc[0]['bel']} via "
                   f"{' '.join(base(w) for w in dcc[0]['path'][1:-1])}")
        divider_input = next((v for v in dump["nets"].values()
                              for s in v["sinks"] if s["type"] == "CLKDIVF" and s["bel"] == net["driver"]["bel"]), None)
        if divider_input is None or divider_input["driver"]["type"] != "TRELLIS_ECLKBUF":
            wrong.append(f"CLKDIVF {bel} is not fed from a bank edge clock")
        else:
            sink = next(s for s in divider_input["sinks"] if s["type"] == "CLKDIVF")
            if fabric_wires(sink["path"]):
                wrong.append(f"CLKDIVF {bel} input over general routing")
            check.note(f"  CLKDIVF {bel} input: {divider_input['driver']['bel']} via "
                       f"{' '.join(base(w) for w in sink['path'][1:-1])}")
    if sides != {"left", "right"}:
        wrong.append(f"CLKDIVF found on sides {sorted(sides)}")
    check.result("link clocks", not wrong, "CLKDIVF per side into a DCCA on dedicated wires"
                 if not wrong else "; ".join(wrong))


def check_plls(check, plan, dump, pins, width):
    wrong = []
    plls = {}
    for name, net in dump["nets"].items():
        for sink in net["sinks"]:
            if sink["type"] == "EHXPLLL" and sink["port"] == "CLKI":
                plls[sink["bel"]] = (name, net, sink)
    right = sorted(bel for bel in plls if bel_xy(bel)[0] > width / 2)
    left = sorted(bel for bel in plls if bel_xy(bel)[0] < width / 2)
    if len(right) != 1 or len(left) != 1:
        check.result("plls", False, f"expected one PLL per side, found {sorted(plls)}")
        return

    # reference pad straight into the right PLL
    ref_pin = pins.by_ball[plan["ref_clk"]["ball"]]
    ref_entry = f"X{ref_pin['col']}/Y{ref_pin['row']}/JPADDI{ref_pin['pio']}_PIO"
    name, net, sink = plls[right[0]]
    path = sink["path"]
    dedicated = (path[-1] == ref_entry and any(base(w).startswith("JREFCLK") for w in path)
                 and not any("HPBX" in w or base(w).startswith("JCLK") for w in path)
                 and not fabric_wires(path))
    if not dedicated:
        wrong.append(f"right PLL {right[0]} reference arrives via {' '.join(base(w) for w in reversed(path))} "
                     f"instead of the dedicated input from {ref_entry}")
    check.note(f"reference {plan['ref_clk']['ball']} to {right[0]} CLKI via "
               f"{' '.join(base(w) for w in reversed(path))}")

    # right PLL output over a global into the left PLL
    name, net, sink = plls[left[0]]
    if net["driver"]["type"] != "DCCA" or not any("HPBX" in w for w in sink["path"]):
        wrong.append(f"left PLL {left[0]} is not fed from the global network")
    else:
        dcc_input = next((v for v in dump["nets"].values()
                          for s in v["sinks"] if s["type"] == "DCCA" and s["bel"] == net["driver"]["bel"]), None)
        if dcc_input is None or dcc_input["driver"]["bel"] != right[0]:
            wrong.append("left PLL reference DCCA is not fed by the right PLL")
        else:
            dcc_sink = next(s for s in dcc_input["sinks"] if s["type"] == "DCCA")
            if fabric_wires(dcc_sink["path"]):
                wrong.append("right PLL to left reference DCCA over general routing")
            check.note(f"left reference: {right[0]} {dcc_input['driver']['port']} to DCCA "
                       f"{net['driver']['bel']} via {' '.join(base(w) for w in reversed(dcc_sink['path'][:-1]))}, "
                       f"then {' '.join(base(w) for w in reversed(sink['path']))}")
    check.result("plls", not wrong, f"right PLL {right[0]} on the dedicated reference input, "
                 f"left PLL {left[0]} on a global" if not wrong else "; ".join(wrong))


def global_roles(dump, width):
    roles = {}
    for name, net in dump["nets"].items():
        if net["driver"]["type"] != "DCCA":
            continue
        source = next((v for v in dump["nets"].values()
                       for s in v["sinks"] if s["type"] == "DCCA" and s["bel"] == net["driver"]["bel"]), None)
        if source is None:
            continue
        driver = source["driver"]
        sink = next(s for s in source["sinks"] if s["type"] == "DCCA" and s["bel"] == net["driver"]["bel"])
        role = None
        if driver["type"] == "EHXPLLL" and driver["port"] == "CLKOS":
            role = "clk_sym"
        elif driver["type"] == "EHXPLLL" and driver["port"] == "CLKOS2":
            role = "clk_dec"
        elif driver["type"] == "CLKDIVF":
            role = "clk_link_left" if bel_xy(driver["bel"])[0] < width / 2 else "clk_link_right"
        elif driver["type"] == "TRELLIS_IO" and driver["cell"].startswith("mgmt_clk"):
            role = "clk_mgmt"
        elif driver["type"] == "TRELLIS_IO" and driver["cell"].startswith("ref_clk"):
            role = "ref_monitor"
        if role:
            roles[role] = (name, sink)
    return roles


def check_globals(check, dump, width):
    wrong = []
    roles = global_roles(dump, width)
    for role in ("clk_sym", "clk_dec", "clk_mgmt"):
        if role not in roles:
            wrong.append(f"no global for {role}")
            continue
        name, sink = roles[role]
        if fabric_wires(sink["path"]):
            wrong.append(f"{role} enters DCCA {sink['bel']} over general routing")
        check.note(f"{role}: {name} from DCCA {sink['bel']}, entry {' '.join(base(w) for w in reversed(sink['path']))}")
    check.result("globals", not wrong, "clk_sym, clk_dec and clk_mgmt enter their DCCA on dedicated wires"
                 if not wrong else "; ".join(wrong))
    return roles


def check_timing(check, report, log, roles):
    wrong = []
    fmax = report.get("fmax")
    if not fmax:
        check.result("timing", False, "report has no fmax section")
        return
    for clock, figures in sorted(fmax.items()):
        if figures["achieved"] < figures["constraint"]:
            wrong.append(f"{clock} {figures['achieved']:.1f} MHz below {figures['constraint']} MHz")
    for role in ("clk_sym", "clk_dec", "clk_link_left", "clk_link_right", "clk_mgmt"):
        name = roles.get(role, (None,))[0]
        if name not in fmax:
            wrong.append(f"{role} has no timed clock in the report")
        else:
            check.note(f"{role}: {fmax[name]['achieved']:.1f} MHz against {fmax[name]['constraint']} MHz")
    edges = re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", log)
    edge_nets = [net for freq, net in edges if float(freq) == 250.0 and "$eclk" not in net]
    if not any("edge_left" in n for n in edge_nets) or not any("edge_right" in n for n in edge_nets):
        wrong.append(f"edge clocks not both constrained at 250 MHz: {edge_nets}")
    else:
        check.note(f"clk_edge constrained at 250 MHz on {', '.join(edge_nets)} (IOLOGIC only, no timed paths)")
    # The placer prints estimates that may fail, so only the final report counts.
    if re.search(r"^ERROR", log, re.M):
        wrong.append("nextpnr log has an ERROR line")
    check.result("timing", not wrong, f"{len(fmax)} clocks meet their constraint" if not wrong else "; ".join(wrong))


def main():
    parser = argparse.ArgumentParser(description="Check pads, IOLOGIC and clock resources of a routed design.")
    parser.add_argument("--lpf", type=Path, required=True)
    parser.add_argument("--dump", type=Path, required=True, help="io_dump.py output")
    parser.add_argument("--report", type=Path, required=True, help="nextpnr --report output")
    parser.add_argument("--log", type=Path, required=True, help="nextpnr log")
    parser.add_argument("--config", type=Path, required=True, help="nextpnr --textcfg output")
    parser.add_argument("--db", type=Path, default=gen_lpf.DEFAULT_DB)
    args = parser.parse_args()

    for path in (args.lpf, args.dump, args.report, args.log, args.config):
        if not path.is_file():
            print(f"check_io.py: {path} is missing", file=sys.stderr)
            return 1
    pins = gen_lpf.Pins(args.db)
    plan = read_lpf(args.lpf)
    dump = json.loads(args.dump.read_text())
    report = json.loads(args.report.read_text())
    log = args.log.read_text()
    width = pins.width

    check = Checker()
    check_pads(check, plan, dump, pins)
    check_vccio(check, args.config)
    check_iologic(check, plan, dump)
    check_edge_clocks(check, dump, width)
    check_link_clocks(check, dump, width)
    check_plls(check, plan, dump, pins, width)
    roles = check_globals(check, dump, width)
    check_timing(check, report, log, roles)

    print()
    for line in check.evidence:
        print(line)
    print()
    print(f"check_io.py: {check.failures} check(s) failed" if check.failures else "check_io.py: all checks passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
