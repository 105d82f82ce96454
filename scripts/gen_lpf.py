#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DEFAULT_DB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
DEFAULT_OUT = REPO / "constraints" / "fabric_top.lpf"
CASES = REPO / "tests" / "cases"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"

# BANK PLAN
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
CONFIG_BANK = 8
LEFT_BANKS = (6, 7)
RIGHT_BANKS = (2, 3)
TRUE_LVDS_BANKS = (2, 3, 6, 7)
IO_VCCIO = {"LVDS": 2.5, "LVCMOS33": 3.3}

# Links per bank, and the PIO rows they use. Lane l of the k-th link of a
# bank uses row k*2+l, with transmit on the A/B pair and receive on the C/D
# pair of that row. Rows with a PLL input, PCLK, GR_PCLK or VREF pin are
# left free.
BANK_LINKS = {7: (0, 1), 6: (2, 3), 2: (4, 5), 3: (6, 7)}
BANK_ROWS = {7: (14, 17, 20, 38), 6: (53, 83, 86, 89), 2: (14, 17, 20, 38), 3: (53, 83, 86, 89)}

# Sites outside the links
REF_SITE = "PR11A"           # URC_GPLL0T_IN, complement PR11B
TOP_SITES = {
    "mgmt_clk": "PT71A",     # PCLKT1_0
    "qspi_sclk": "PT76A",
    "qspi_cs_n": "PT76B",
    "qspi_io[0]": "PT78A",
    "qspi_io[1]": "PT78B",
    "qspi_io[2]": "PT80A",
    "qspi_io[3]": "PT80B",
    "board_rst_n": "PT54A",
    "alarm_n": "PT56A",
    "ref_alarm_n": "PT56B",
    "link_alarm_n": "PT58A",
}
REF_PLL_FUNCTIONS = ("URC_GPLL0T_IN", "LRC_GPLL0T_IN")

# IO settings by role
ROLE_SETTINGS = {
    "tx": ("LVDS", ""),
    "rx": ("LVDS", "DIFFRESISTOR=100"),
    "ref": ("LVDS", "DIFFRESISTOR=100"),
    "mgmt_clk": ("LVCMOS33", ""),
    "in": ("LVCMOS33", "PULLMODE=UP"),
    "out": ("LVCMOS33", "DRIVE=8 SLEWRATE=SLOW"),
    "inout": ("LVCMOS33", "DRIVE=8 SLEWRATE=SLOW PULLMODE=UP"),
}
TOP_ROLES = {
    "mgmt_clk": "mgmt_clk",
    "qspi_sclk": "in",
    "qspi_cs_n": "in",
    "board_rst_n": "in",
    "alarm_n": "out",
    "ref_alarm_n": "out",
    "link_alarm_n": "out",
}

# Every port bit of fabric_top
PORTS = (["ref_clk", "mgmt_clk", "board_rst_n", "qspi_sclk", "qspi_cs_n",
          "alarm_n", "ref_alarm_n", "link_alarm_n"]
         + [f"qspi_io[{bit}]" for bit in range(4)]
         + [f"rx_pad[{bit}]" for bit in range(16)]
         + [f"tx_pad[{bit}]" for bit in range(16)])


class RuleError(Exception):
    def __init__(self, rule, detail):
        super().__init__(f"{rule}: {detail}")
        self.rule = rule


# DATABASE
class Pins:
    def __init__(self, path):
        if not path.is_file():
            raise RuleError("database", f"Trellis IO database {path} not found")
        data = json.loads(path.read_text())
        meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        self.by_ball = {}
        self.by_site = {}
        self.height = max(m["row"] for m in data["pio_metadata"])
        self.width = max(m["col"] for m in data["pio_metadata"])
        for ball, loc in data["packages"][PACKAGE].items():
            m = meta.get((loc["row"], loc["col"], loc["pio"]), {})
            pin = {
                "ball": ball,
                "row": loc["row"],
                "col": loc["col"],
                "pio": loc["pio"],
                "bank": m.get("bank"),
                "function": m.get("function", ""),
            }
            pin["site"] = self.site_name(pin)
            self.by_ball[ball] = pin
            self.by_site[pin["site"]] = pin

    def site_name(self, pin):
        if pin["col"] == 0:
            return f"PL{pin['row']}{pin['pio']}"
        if pin["col"] == self.width:
            return f"PR{pin['row']}{pin['pio']}"
        if pin["row"] == 0:
            return f"PT{pin['col']}{pin['pio']}"
        return f"PB{pin['col']}{pin['pio']}"

    def site(self, site):
        if site not in self.by_site:
            raise RuleError("bonded", f"site {site} has no ball in {PACKAGE}")
        return self.by_site[site]

    def complement(self, pin):
        mate = {"A": "B", "C": "D"}.get(pin["pio"])
        if mate is None:
            return None
        return self.by_site.get(pin["site"][:-1] + mate)


# PLAN
def side_prefix(bank):
    return "PL" if bank in LEFT_BANKS else "PR"


def default_plan(pins):
    plan = {}
    for bank, links in BANK_LINKS.items():
        rows = BANK_ROWS[bank]
        for position, link in enumerate(links):
            for lane in range(2):
                row = rows[position * 2 + lane]
                bit = 2 * link + lane
                plan[f"tx_pad[{bit}]"] = pins.site(f"{side_prefix(bank)}{row}A")["ball"]
                plan[f"rx_pad[{bit}]"] = pins.site(f"{side_prefix(bank)}{row}C")["ball"]
    plan["ref_clk"] = pins.site(REF_SITE)["ball"]
    for port, site in TOP_SITES.items():
        plan[port] = pins.site(site)["ball"]
    return plan


def role_of(port):
    base = port.split("[")[0]
    if base == "tx_pad":
        return "tx"
    if base == "rx_pad":
        return "rx"
    if base == "ref_clk":
        return "ref"
    if base == "qspi_io":
        return "inout"
    return TOP_ROLES[base]


def link_of(port):
    bit = int(port.split("[")[1].rstrip("]"))
    return bit // 2, bit % 2


# RULES
def check(plan, pins):
    """Raise RuleError on the first rule that the plan breaks."""
    missing = [port for port in PORTS if port not in plan]
    extra = [port for port in plan if port not in PORTS]
    if missing or extra:
        raise RuleError("complete", f"every fabric_top port bit needs one pin (missing {missing}, unknown {extra})")

    entries = {}
    for port in PORTS:
        ball = plan[port]
        if ball not in pins.by_ball:
            raise RuleError("bonded", f"{port} on {ball}, which is not a user ball of {PACKAGE}")
        pin = pins.by_ball[ball]
        io_type, _ = ROLE_SETTINGS[role_of(port)]
        entries[port] = {"pin": pin, "io_type": io_type, "role": role_of(port)}

    # one signal per ball, counting the complement of every differential pair
    owner = {}
    for port, entry in entries.items():
        balls = [entry["pin"]["ball"]]
        if entry["io_type"] == "LVDS":
            mate = pins.complement(entry["pin"])
            if mate is None:
                raise RuleError("pair", f"{port} on {entry['pin']['site']} is not the true pin of an A/B or C/D pair")
            balls.append(mate["ball"])
        for ball in balls:
            if ball in owner:
                raise RuleError("unique", f"ball {ball} taken by both {owner[ball]} and {port}")
            owner[ball] = port

    for port, entry in entries.items():
        pin = entry["pin"]
        bank = pin["bank"]
        if bank == CONFIG_BANK:
            raise RuleError("config-bank", f"{port} on {pin['ball']} in bank {CONFIG_BANK}, which is for configuration only")
        if bank not in BANK_VCCIO:
            raise RuleError("vccio", f"{port} on {pin['ball']} in bank {bank}, which has no VCCIO in the plan")
        # Banks 0 and 1 are the only 3.3 V user banks, so this rule also keeps
        # the management pins on top and the LVDS pairs on the sides.
        if IO_VCCIO[entry["io_type"]] != BANK_VCCIO[bank]:
            raise RuleError("vccio", f"{port} is {entry['io_type']} (VCCIO {IO_VCCIO[entry['io_type']]} V) "
                                     f"but bank {bank} runs at {BANK_VCCIO[bank]} V")
        role = entry["role"]
        if role == "tx" and (bank not in TRUE_LVDS_BANKS or pin["pio"] != "A"):
            raise RuleError("tx-true-lvds", f"{port} on {pin['site']} (bank {bank}), but true LVDS outputs exist "
                                            f"only on A/B pairs of banks {TRUE_LVDS_BANKS}")
        if role == "ref" and pin["function"] not in REF_PLL_FUNCTIONS:
            raise RuleError("ref-pll-input", f"ref_clk on {pin['ball']} ({pin['function'] or 'no function'}), but it "
                                             f"must sit on a right-corner PLL input pair {REF_PLL_FUNCTIONS}")
        if role == "mgmt_clk" and not pin["function"].startswith("PCLKT"):
            raise RuleError("pclk", f"mgmt_clk on {pin['ball']} ({pin['function'] or 'no function'}) is not a PCLK true pin")

    # links by side and bank
    link_banks = {}
    for port, entry in entries.items():
        if entry["role"] in ("tx", "rx"):
            link, _ = link_of(port)
            link_banks.setdefault(link, set()).add(entry["pin"]["bank"])
    for link, banks in sorted(link_banks.items()):
        if len(banks) != 1:
            raise RuleError("link-one-bank", f"link {link} spreads over banks {sorted(banks)}")
        bank = next(iter(banks))
        side = LEFT_BANKS if link < 4 else RIGHT_BANKS
        if bank not in side:
            raise RuleError("link-side", f"link {link} in bank {bank}, but links 0 to 3 go on banks {LEFT_BANKS} "
                                         f"and links 4 to 7 on banks {RIGHT_BANKS}")
    for bank in TRUE_LVDS_BANKS:
        count = sum(1 for banks in link_banks.values() if bank in banks)
        if count != 2:
            raise RuleError("two-links-per-bank", f"bank {bank} holds {count} links instead of 2")
    return entries


# OUTPUT
def lpf_text(entries, pins):
    lines = [
        f"# Generated by scripts/gen_lpf.py from the Trellis IO database ({DEVICE}, {PACKAGE}), do not edit",
        "",
        "# BANK VCCIO (nextpnr does not check these, gen_lpf.py does)",
    ]
    for bank, vccio in sorted(BANK_VCCIO.items()):
        lines.append(f"#   bank {bank}: {vccio} V")
    lines.append(f"#   bank {CONFIG_BANK}: configuration only, no user pins")
    lines.append("")

    def emit(port):
        entry = entries[port]
        io_type, extra = ROLE_SETTINGS[entry["role"]]
        pin = entry["pin"]
        settings = f"IO_TYPE={io_type}" + (f" {extra}" if extra else "")
        lines.append(f'LOCATE COMP "{port}" SITE "{pin["ball"]}";  # {pin["site"]}, bank {pin["bank"]}')
        lines.append(f'IOBUF PORT "{port}" {settings};')

    lines.append("# REFERENCE CLOCK")
    emit("ref_clk")
    lines.append('FREQUENCY PORT "ref_clk" 100 MHZ;')
    lines.append("")
    lines.append("# MANAGEMENT CLOCK")
    emit("mgmt_clk")
    lines.append('FREQUENCY PORT "mgmt_clk" 25 MHZ;')
    lines.append("")

    for link in range(8):
        bank = entries[f"tx_pad[{2 * link}]"]["pin"]["bank"]
        lines.append(f"# LINK {link}, BANK {bank}")
        for lane in range(2):
            emit(f"tx_pad[{2 * link + lane}]")
        for lane in range(2):
            emit(f"rx_pad[{2 * link + lane}]")
        lines.append("")

    lines.append("# QSPI REGISTER PORT")
    for port in ["qspi_sclk", "qspi_cs_n"] + [f"qspi_io[{bit}]" for bit in range(4)]:
        emit(port)
    lines.append("")
    lines.append("# RESET AND ALARMS")
    for port in ["board_rst_n", "alarm_n", "ref_alarm_n", "link_alarm_n"]:
        emit(port)
    return "\n".join(lines) + "\n"


def table_text(entries, pins):
    rows = []
    for port in PORTS:
        entry = entries[port]
        pin = entry["pin"]
        mate = pins.complement(pin) if entry["io_type"] == "LVDS" else None
        rows.append(f"{port:14} {pin['ball']:4} {mate['ball'] if mate else '':4} {pin['site']:7} "
                    f"bank {pin['bank']} {entry['io_type']:9} {pin['function']}")
    return "\n".join(rows) + "\n"


# SELF TEST
def selftest(pins):
    """Every case in tests/cases/pinout_*.json must break exactly its own rule."""
    failures = 0
    check(default_plan(pins), pins)
    print("selftest: built-in plan passes")
    cases = sorted(CASES.glob("pinout_*.json"))
    if not cases:
        print(f"selftest: no pinout_*.json cases under {CASES}", file=sys.stderr)
        return 1
    for path in cases:
        case = json.loads(path.read_text())
        plan = default_plan(pins)
        plan.update(case["override"])
        for port in case.get("remove", []):
            plan.pop(port, None)
        try:
            check(plan, pins)
        except RuleError as error:
            if error.rule == case["expect"]:
                print(f"selftest: {path.name} rejected by rule {error.rule} as expected")
                continue
            print(f"selftest: {path.name} rejected by rule {error.rule}, expected {case['expect']}: {error}")
            failures += 1
            continue
        print(f"selftest: {path.name} was accepted, expected rule {case['expect']} to reject it")
        failures += 1
    print(f"selftest: {len(cases)} cases, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Generate and check the fabric_top pin plan.")
    parser.add_argument("--db", type=Path, default=DEFAULT_DB, help="Trellis iodb.json of the device")
    parser.add_argument("--out", type=Path, help=f"LPF to write (default {DEFAULT_OUT.relative_to(REPO)})")
    parser.add_argument("--plan", type=Path, help="JSON case whose override is applied to the built-in plan")
    parser.add_argument("--check", action="store_true", help="check that --out matches the plan, write nothing")
    parser.add_argument("--table", action="store_true", help="print the pin table, write nothing")
    parser.add_argument("--selftest", action="store_true", help="run every tests/cases/pinout_*.json case")
    args = parser.parse_args()

    try:
        pins = Pins(args.db)
        if args.selftest:
            return selftest(pins)
        plan = default_plan(pins)
        if args.plan:
            case = json.loads(args.plan.read_text())
            plan.update(case["override"])
            for port in case.get("remove", []):
                plan.pop(port, None)
        entries = check(plan, pins)
    except RuleError as error:
        print(f"gen_lpf.py: rule {error}", file=sys.stderr)
        return 1

    # A case from --plan is only checked, so it can never replace the committed LPF.
    if args.plan and not args.out:
        print(f"gen_lpf.py: {args.plan} passes every rule")
        return 0
    out = args.out or DEFAULT_OUT
    text = lpf_text(entries, pins)
    if args.table:
        sys.stdout.write(table_text(entries, pins))
        return 0
    if args.check:
        if not out.is_file() or out.read_text() != text:
            print(f"gen_lpf.py: {out} differs from the plan, run scripts/gen_lpf.py", file=sys.stderr)
            return 1
        print(f"gen_lpf.py: {out} matches the plan")
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"gen_lpf.py: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
