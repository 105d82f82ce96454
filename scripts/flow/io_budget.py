#!/usr/bin/env python3
import argparse
import json
import os
import sys

MGMT = "posedge $glbnet$mgmt_clk$TRELLIS_IO_IN"
# The monitor clock is the pad net in older runs and its own DCCA output now.
REF = ("posedge ref_clk$TRELLIS_IO_IN", "posedge ref_monitor_clk", "posedge $glbnet$ref_monitor_clk",
       "posedge management.ref_clk", "posedge $glbnet$management.ref_clk")
LINKS = ("posedge $glbnet$clk_link_left", "posedge $glbnet$clk_link_right")
ASYNC = "<async>"
QSPI_IN = ["qspi_sclk", "qspi_cs_n"] + [f"qspi_io[{bit}]" for bit in range(4)]
QSPI_OUT = [f"qspi_io[{bit}]" for bit in range(4)]
HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "..", "tests", "cases")

# ASSUMED AND FIXED FIGURES, ns
INPUT_BUFFER = 1.0        # LVCMOS33 input buffer, assumed
OUTPUT_BUFFER = 2.0       # LVCMOS33 output buffer, 8 mA slow slew, assumed
BOARD = 1.0               # each way, assumed
HOST_SETUP = 10.0         # assumed
PIN_SKEW = 2.0            # SCLK against IO at the device pins, assumed
IOLOGIC_RESET = 2.0       # ODDRX2F reset to a quiet LVDS pad, assumed
MGMT_PERIOD = 40.0
REF_PERIOD = 10.0
SCLK_LOW = 150.0          # 3 MHz at 45 % duty cycle

# ALLOCATIONS BEHIND THE PUBLISHED PIN TABLE, ns
PAD_TO_FLOP = 3.0
FLOP_TO_PAD = 6.0
VALID_MAX = 130.0
HOLD_MIN = 45.0
QUIET_MAX = 500.0


class BudgetError(Exception):
    def __init__(self, reason, text):
        super().__init__(text)
        self.reason = reason


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise BudgetError("unreadable", f"{what} {path}: {error}")


def number(value, where):
    if isinstance(value, list) and value:
        value = max(value)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise BudgetError("unparsable", f"{where}: delay {value!r} is not a number")
    return float(value)


# ROUTED FIGURES
def pair_worst(report, launch, capture):
    launches = launch if isinstance(launch, tuple) else (launch,)
    captures = capture if isinstance(capture, tuple) else (capture,)
    for path in report.get("critical_paths", []):
        if path.get("from") in launches and path.get("to") in captures:
            return sum(number(step.get("delay"), f"{launches[0]} -> {captures[0]}")
                       for step in path.get("path", []))
    raise BudgetError("missing", f"report has no worst path from {launches[0]} to {captures[0]}")


# Without --detailed-timing-report the report has only the worst path of
# each clock pair, and the pin figures fall back to that bound.
def input_routes(report):
    nets = report.get("detailed_net_timings")
    if not nets:
        return None
    routes = {}
    for port in QSPI_IN:
        net = next((n for n in nets if n.get("net") == f"{port}$TRELLIS_IO_IN"), None)
        delays = [number(end.get("delay"), port) for end in (net or {}).get("endpoints", [])
                  if end.get("event") == MGMT]
        if not delays:
            raise BudgetError("missing", f"detailed_net_timings has no route from {port} to a clk_mgmt flop")
        routes[port] = max(delays)
    return routes


# nextpnr gives each endpoint its arrival from the launching clock edge, so a
# pad figure already holds the clock to output and every LUT and route before
# it. The net into the enable inverter drives no endpoint and is not listed,
# so the launching clock is read from the event of the net at the pad. That
# event covers the first entry only, so a second entry at one input fails.
def output_routes(report):
    nets = report.get("detailed_net_timings")
    if not nets:
        return None
    routes = {}
    for port in QSPI_OUT:
        pad = f"{port}$tr_io"
        arrivals = {"I": [], "T": []}
        for net in nets:
            for end in net.get("endpoints", []):
                if end.get("cell") != pad or end.get("port") not in arrivals:
                    continue
                if net.get("event") != MGMT:
                    raise BudgetError("missing", f"no clk_mgmt flop launches {net.get('net')} into the {port} pad")
                arrivals[end["port"]].append(number(end.get("delay"), net.get("net")))
        for input_port, delays in arrivals.items():
            if not delays:
                raise BudgetError("missing", f"detailed_net_timings has no path into {input_port} of the {port} pad")
            if len(delays) > 1:
                raise BudgetError("missing", f"{input_port} of the {port} pad is reached from more than one clock")
        routes[port] = max(max(delays) for delays in arrivals.values())
    return routes


def check_dump(dump):
    pads = dump.get("pads")
    if not isinstance(pads, dict):
        raise BudgetError("missing", "io_dump has no pads")
    for port in sorted(set(QSPI_IN + ["ref_clk"])):
        if f"{port}$tr_io" not in pads:
            raise BudgetError("missing", f"io_dump has no pad {port}")
    net = dump.get("nets", {}).get("ref_clk$TRELLIS_IO_IN")
    if net is None:
        raise BudgetError("missing", "io_dump has no ref_clk pad net")
    plls = [sink for sink in net.get("sinks", []) if sink.get("type") == "EHXPLLL" and sink.get("port") == "CLKI"]
    if len(plls) != 1:
        raise BudgetError("missing", f"ref_clk reaches {len(plls)} PLL inputs, expected 1")
    path = plls[0].get("path", [])
    dedicated = any("JPADDIA" in wire for wire in path) and not any("HPBX" in wire for wire in path)
    return plls[0].get("bel"), dedicated


# BUDGET
def budget(report, dump):
    pll, dedicated = check_dump(dump)
    lines = []

    def line(name, allowance, used, terms):
        lines.append((name, allowance, used, allowance - used, terms))

    routes_in = input_routes(report)
    routes_out = output_routes(report)
    if routes_in is None:
        routed_in = pair_worst(report, ASYNC, MGMT)
        source_in = f"worst unclocked to clk_mgmt path {routed_in:.3f}, a bound for every pin"
        spread = routed_in
    else:
        routed_in = max(routes_in.values())
        source_in = "per pin " + ", ".join(f"{port} {delay:.3f}" for port, delay in routes_in.items())
        spread = max(routes_in[port] for port in QSPI_IN[2:]) - routes_in["qspi_sclk"]
    if routes_out is None:
        routed_out = pair_worst(report, MGMT, ASYNC)
        source_out = f"worst clk_mgmt to unclocked path {routed_out:.3f}, a bound for every pin"
    else:
        routed_out = max(routes_out.values())
        source_out = "clock to output, routes and LUTs per pin " + \
            ", ".join(f"{port} {delay:.3f}" for port, delay in routes_out.items())

    pad_in = INPUT_BUFFER + routed_in
    pad_out = routed_out + OUTPUT_BUFFER
    valid = pad_in + 3 * MGMT_PERIOD + pad_out

    line("QSPI pad to first flop", PAD_TO_FLOP, pad_in,
         f"buffer {INPUT_BUFFER} assumed + routed ({source_in})")
    line("QSPI read flop to pad", FLOP_TO_PAD, pad_out,
         f"routed ({source_out}) + buffer {OUTPUT_BUFFER} assumed")
    line("QSPI IO valid after falling SCLK", VALID_MAX, valid,
         f"pad to flop {pad_in:.3f} + 3 x {MGMT_PERIOD} + flop to pad {pad_out:.3f}")
    line("QSPI SCLK low phase at 3 MHz, 45 %", SCLK_LOW, BOARD + valid + BOARD + HOST_SETUP,
         f"board {BOARD} + valid {valid:.3f} + board {BOARD}, both assumed, + host setup {HOST_SETUP} assumed")
    line("QSPI IO hold after rising SCLK", HOLD_MIN, MGMT_PERIOD + pad_in + PIN_SKEW,
         f"{MGMT_PERIOD} + pad to flop {pad_in:.3f} + pin skew {PIN_SKEW} assumed")
    line("QSPI IO setup before rising SCLK", HOST_SETUP, PIN_SKEW + max(spread, 0.0),
         f"pin skew {PIN_SKEW} assumed + IO route over SCLK route {max(spread, 0.0):.3f}")

    divider = pair_worst(report, REF, REF)
    sample = pair_worst(report, REF, MGMT)
    handover = max(pair_worst(report, MGMT, link) for link in LINKS)
    link_path = max(pair_worst(report, link, link) for link in LINKS)
    # divided bit period, the monitor's nine edges, the reset controller's edge
    detect = 80.0 + 9 * MGMT_PERIOD + MGMT_PERIOD
    line("reference divider in ref_clk", REF_PERIOD, divider, f"worst ref_clk path {divider:.3f}")
    line("divided reference into clk_mgmt", MGMT_PERIOD, sample, f"worst ref_clk to clk_mgmt path {sample:.3f}")
    line("reference loss to quiet outputs", QUIET_MAX, detect + handover + link_path + IOLOGIC_RESET,
         f"detection {detect:.0f} + clk_mgmt to clk_link {handover:.3f} + clk_link path {link_path:.3f}"
         f" + IOLOGIC reset {IOLOGIC_RESET} assumed")
    return lines, pll, dedicated


def report_budget(report_path, dump_path):
    lines, pll, dedicated = budget(load(report_path, "report"), load(dump_path, "io_dump"))
    print(f"{'Line':36} {'Allowed':>8} {'Used':>8} {'Margin':>8}")
    for name, allowance, used, margin, terms in lines:
        print(f"{name:36} {allowance:8.3f} {used:8.3f} {margin:8.3f}  {'' if margin >= 0 else 'NEGATIVE'}")
        print(f"{'':36} {terms}")
    print(f"reference to {pll} CLKI {'on the dedicated input' if dedicated else 'NOT on the dedicated input'}")
    negative = [name for name, _, _, margin, _ in lines if margin < 0]
    if negative or not dedicated:
        raise BudgetError("negative", "budget fails: " + ", ".join(negative or ["reference input"]))
    print("io_budget: every line has margin")


# SELF-TEST
def good_report():
    def path(launch, capture, delay):
        return {"from": launch, "to": capture, "path": [{"delay": delay, "type": "routing"}]}
    nets = [{"net": f"{port}$TRELLIS_IO_IN", "driver": f"{port}$tr_io", "port": "O", "event": ASYNC,
             "endpoints": [{"cell": f"{port}_meta", "port": "M", "event": MGMT, "delay": [0.5, 1.0]}]}
            for port in QSPI_IN]
    nets += [{"net": f"{port}_out", "driver": f"{port}_flop", "port": "Q", "event": MGMT,
              "endpoints": [{"cell": f"{port}$tr_io", "port": "I", "event": ASYNC, "delay": [1.4, 1.9]}]}
             for port in QSPI_OUT]
    nets += [{"net": f"{port}$tr_io$invert_T$conn$Z", "driver": f"{port}$tr_io$invert_T", "port": "F",
              "event": MGMT,
              "endpoints": [{"cell": f"{port}$tr_io", "port": "T", "event": ASYNC, "delay": [1.9, 2.4]}]}
             for port in QSPI_OUT]
    paths = [path(ASYNC, MGMT, 5.0), path(MGMT, ASYNC, 4.0), path(REF[1], REF[1], 1.5), path(REF[1], MGMT, 1.0)]
    paths += [path(MGMT, link, 2.0) for link in LINKS] + [path(link, link, 6.0) for link in LINKS]
    return {"critical_paths": paths, "detailed_net_timings": nets}


def good_dump():
    pads = {f"{port}$tr_io": {} for port in QSPI_IN + ["ref_clk"]}
    sink = {"type": "EHXPLLL", "port": "CLKI", "bel": "X125/Y4/EHXPLL_UR",
            "path": ["X125/Y4/CLKI_PLL", "X126/Y4/JPADDIA_PIO"]}
    return {"pads": pads, "nets": {"ref_clk$TRELLIS_IO_IN": {"sinks": [sink]}}}


def selftest():
    failures = []
    try:
        budget(good_report(), good_dump())
    except BudgetError as error:
        failures.append(f"good case failed: {error}")
    slow = good_report()
    slow["detailed_net_timings"][0]["endpoints"][0]["delay"] = [2.5, 2.5]
    try:
        lines, _, _ = budget(slow, good_dump())
        if all(margin >= 0 for _, _, _, margin, _ in lines):
            failures.append("a 2.5 ns SCLK input route passed")
    except BudgetError as error:
        failures.append(f"slow case failed for another reason: {error}")
    stray = good_report()
    stray["detailed_net_timings"][-1]["event"] = ASYNC
    try:
        budget(stray, good_dump())
        failures.append("an enable launched without clk_mgmt passed")
    except BudgetError as error:
        if error.reason != "missing":
            failures.append(f"stray enable failed as {error.reason}: {error}")
        else:
            print(f"selftest: an enable launched without clk_mgmt fails as expected: {error}")
    cases = sorted(name for name in os.listdir(CASES) if name.startswith("io_budget_"))
    if not cases:
        failures.append("no io_budget_* cases")
    for name in cases:
        expected = name[len("io_budget_"):].split(".")[0].split("_")[0]
        try:
            lines, _, dedicated = budget(load(os.path.join(CASES, name), "case"), good_dump())
            if all(margin >= 0 for _, _, _, margin, _ in lines) and dedicated:
                failures.append(f"{name} passed")
            elif expected != "negative":
                failures.append(f"{name} failed as negative, expected {expected}")
            else:
                print(f"selftest: {name} fails as expected (negative budget)")
        except BudgetError as error:
            if error.reason != expected:
                failures.append(f"{name} failed as {error.reason}, expected {expected}: {error}")
            else:
                print(f"selftest: {name} fails as expected: {error}")
    for failure in failures:
        print(f"FAIL selftest: {failure}")
    if failures:
        sys.exit(1)
    print("selftest: good case passes, every case fails for its reason")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", help="run folder with report.json and io_dump.json")
    parser.add_argument("--report")
    parser.add_argument("--dump")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return
    report = args.report or (args.run and os.path.join(args.run, "report.json"))
    dump = args.dump or (args.run and os.path.join(args.run, "io_dump.json"))
    if not report or not dump:
        parser.error("give a run folder or both --report and --dump")
    try:
        report_budget(report, dump)
    except BudgetError as error:
        print(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
