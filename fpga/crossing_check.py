#!/usr/bin/env python3
"""Every clock-domain crossing of a routed design, classified and bounded from its routed delay.

As a nextpnr-ecp5 post-route script it writes the report named by CROSSING_REPORT, and from the
shell it judges such a report again."""

import argparse
import json
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pinplan import CLOCK_TARGETS

# Bound of each kind in ns, from the periods of the launching and the capturing clock. A pin or
# the PLL lock has no clock, so only the capturing period is used for them.
BOUNDS = {
    "pointer": lambda source, sink: min(source, sink),
    "level":   lambda source, sink: min(source, sink),
    "storage": lambda source, sink: min(source, sink),
    "held":    lambda source, sink: sink,
    "reset":   lambda source, sink: 2.0 * sink,
    "pin":     lambda source, sink: sink,
}

# The crossing list of the clock and reset plan. Yosys names a flip-flop cell after whichever of
# its nets it picks, so a register answers to its cell name and to every name of the net on its
# output, and a row can also ask for the RTL file in the source attribute of the capturing and of
# the launching register. The instance group of the sink pattern names the synchronizer. The
# synchronizer primitives keep their flops from being merged, but should a register still stand
# for several instances, every instance named on it counts. The last column counts the instances
# in rdma_top.
#   name, kind, sink register, sink RTL file, source RTL file, sink pins, sources, instances
CROSSINGS = [
    ("FIFO Gray pointer", "pointer", r"(?P<instance>.+\.(?:write|read)_gray_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 28),
    ("FIFO flush state", "pointer", r"(?P<instance>.+\.read_state_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 14),
    ("FIFO flush request", "level", r"(?P<instance>.+\.flush_request_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 14),
    ("LUT RAM FIFO storage", "storage", r"(?P<instance>.+\.storage)\.read_data\[",
     None, None, "data", "register", 2),
    ("frame FIFO peer reset", "reset", r"(?P<instance>.+\.(?:read|write)_reset_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 16),
    ("pulse synchronizer toggle", "level", r"(?P<instance>.+\.pulse_toggle_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 0),
    ("pulse synchronizer joint reset", "reset",
     r"(?P<instance>.+?)\.(?:toggle$|dst_toggle_seen$|pulse_toggle_sync\.chain\[)",
     None, None, "reset", "register", 0),
    ("in-band link status", "level", r"(?P<instance>(?:.+\.)?link_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 4),
    ("receive clock toggle", "level", r"(?P<instance>(?:.+\.)?toggle_synchronizer)\.chain\[",
     "prim_sync.sv", None, "data", "register", 1),
    ("TX MAC link status and frame toggle", "level", r"(?P<instance>.+\.transmit_mac\.crossing)\.chain\[",
     "prim_sync.sv", None, "data", "register", 4),
    ("bridge core cycle count", "pointer", r"(?P<instance>.+\.bridge\.time_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 2),
    ("bridge core reset and settings toggle", "level", r"(?P<instance>.+\.bridge\.control_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 2),
    ("bridge refused beat count", "pointer", r"(?P<instance>.+\.bridge\.refused_count_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 2),
    ("bridge settings", "held", r"(?P<instance>gen_channel\[\d+\]\.bridge)\.",
     "hm_bridge.sv", "global_regs.sv", "data", "register", 2),
    ("usb_clk reset level", "reset", r"(?P<instance>usb_reset_sync)\.chain\[",
     "prim_sync.sv", None, "data", "register", 1),
    ("MDIO input", "pin", r"(?P<instance>(?:.+\.)?mdio_sync)\.chain\[",
     "prim_sync.sv", None, "data", "pin", 1),
    ("reset button", "pin", r"(?P<instance>(?:.+\.)?button_sync_chain)\.chain\[",
     "prim_sync.sv", None, "data", "pin", 1),
    ("PLL lock", "reset", r"(?P<instance>(?:.+\.)?lock_reset_sync)\.chain\[",
     "prim_reset_sync.sv", None, "reset", "pll", 1),
    ("PLL lock status", "level", r"(?P<instance>(?:.+\.)?pll_lock_sync)\.chain\[",
     "prim_sync.sv", None, "data", "pll", 1),
    ("domain reset request", "reset",
     r"(?P<instance>(?:.+\.)?(?:core|clk125|sdram|usb|rxc|monitor)_reset_sync)\.chain\[",
     "prim_reset_sync.sv", None, "reset", "register pin", 17),
    ("bridge reset indication", "reset", r"(?P<instance>.+\.bridge\.bridge_reset_sync)\.chain\[",
     "prim_reset_sync.sv", None, "reset", "register", 2),
    ("SDRAM cold-start flag", "reset", None,
     "sdram_ctrl.sv", None, "reset", "register", 2),
]

# Loads that the launching register of a level or pointer crossing may drive. Such a crossing is
# held to one clock period, which a register whose loads spread across the die cannot be sure to
# meet, so it starts from a register of its own near the synchronizer.
LAUNCH_LOADS = 32

# Inputs that change at any time. A path from one of them must end in a listed synchronizer;
# paths from other pins belong to the I/O budgets.
ASYNC_PINS = re.compile(r"^(?:reset_button_n|mdio\[\d+\])$")

# I/O cell pins that nextpnr leaves untimed: the links to the pad and the DQS strobes
IO_UNCLOCKED = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}

# Cell delays in ns, the slowest corner of the Trellis timing database for speed grade 8
CLOCK_TO_OUT = {"TRELLIS_FF": 0.395, "DPRAM": 0.717, "DP16KD": 4.263, "IOLOGIC": 0.364,
                "SIOLOGIC": 0.364, "TRELLIS_IO": 0.970, "EHXPLLL": 0.0}
LOGIC_DELAY = {("LOGIC", "F"): 0.180, ("LOGIC", "OFX"): 0.306, ("CCU2", "F"): 0.500,
               ("CCU2", "OFX"): 0.306, ("CCU2", "FCO"): 0.355, ("DPRAM", "F"): 0.180,
               ("CARRY", "F"): 0.349, ("CARRY", "FCO"): 0.056}


def clock_name(net):
    name = net.removeprefix("$glbnet$")
    return name.removesuffix("$TRELLIS_IO_IN")


def period(clock):
    return 1000.0 / CLOCK_TARGETS[clock]


def source_file(module, source):
    return re.search(r"(^|[/|])" + re.escape(module) + ":", source) is not None


def match_rows(sink_names, sink_source, source_source, pins, source_type):
    """Every row of the crossing list that a crossing belongs to, with the instances it names.
    A register that Yosys merged from several synchronizers can belong to more than one row."""
    matches = []
    for row in CROSSINGS:
        name, kind, sink, module, source_module, row_pins, sources, _ = row
        if row_pins != pins or source_type not in sources.split():
            continue
        if module and not source_file(module, sink_source):
            continue
        if source_module and not source_file(source_module, source_source):
            continue
        if sink is None:
            matches.append((row, [sink_names[0]]))
            continue
        instances = sorted({found["instance"] for found in (re.match(sink, register) for register in sink_names)
                            if found})
        if instances:
            matches.append((row, instances))
    return matches


def bound_of(kind, source_clock, sink_clock, scale=1.0):
    if sink_clock not in CLOCK_TARGETS or (source_clock not in CLOCK_TARGETS and source_clock not in ("pin", "pll")):
        return None
    sink_period = period(sink_clock)
    source_period = period(source_clock) if source_clock in CLOCK_TARGETS else sink_period
    return BOUNDS[kind](source_period, sink_period) * scale


def judge(crossings, scale=1.0, launch_loads=LAUNCH_LOADS):
    """Listing, structure, bound and skew failures of crossing records, which gain their bound."""
    failures = []
    skews = {}
    for crossing in crossings:
        if crossing["row"] is None:
            failures.append(f"unlisted crossing {crossing['source']} ({crossing['source_clock']}) -> "
                            f"{crossing['sink']}.{crossing['sink_port']} ({crossing['sink_clock']})")
            continue
        for problem in crossing["problems"]:
            failures.append(f"{crossing['row']} {crossing['sink']}: {problem}")
        bound = bound_of(crossing["kind"], crossing["source_clock"], crossing["sink_clock"], scale)
        if bound is None:
            failures.append(f"{crossing['row']} {crossing['sink']}: unknown clock")
            continue
        crossing["bound_ns"] = round(bound, 3)
        crossing["margin_ns"] = round(bound - crossing["delay_ns"], 3)
        if crossing["delay_ns"] > bound:
            failures.append(f"{crossing['row']} {crossing['source']} -> {crossing['sink']}: "
                            f"{crossing['delay_ns']:.3f} ns is over its bound of {bound:.3f} ns")
        loads = crossing.get("launch_loads")
        if crossing["kind"] in ("level", "pointer") and loads is not None and loads > launch_loads:
            failures.append(f"{crossing['row']} {crossing['source']} -> {crossing['sink']}: "
                            f"launching register drives {loads} loads, over {launch_loads}")
        if crossing["kind"] == "pointer":
            skews.setdefault(crossing["instance"], []).append(crossing)

    # The bits of one Gray-coded word must land within one source period of each other, so that
    # no two successive values are in flight at once.
    skew_report = []
    for instance, bits in sorted(skews.items()):
        delays = [bit["delay_ns"] for bit in bits]
        bound = period(bits[0]["source_clock"]) * scale
        skew = max(delays) - min(delays)
        skew_report.append({"instance": instance, "bits": len(bits), "skew_ns": round(skew, 3),
                            "bound_ns": round(bound, 3)})
        if skew > bound:
            failures.append(f"{instance}: skew {skew:.3f} ns is over its bound of {bound:.3f} ns")
    return failures, skew_report


def row_counts(crossings):
    counts = {}
    for name, kind, _, _, _, _, _, expected in CROSSINGS:
        instances = {instance for c in crossings for instance in c["matches"].get(name, [])}
        counts[name] = {"kind": kind, "instances": len(instances), "expected": expected}
    return counts


def summary_lines(report):
    lines = []
    for name, row in report["rows"].items():
        members = [c for c in report["crossings"] if c["row"] == name]
        if not members:
            lines.append(f"crossings: {name:38s} none")
            continue
        worst = max(c["delay_ns"] for c in members)
        margin = min(c.get("margin_ns", float("-inf")) for c in members)
        lines.append(f"crossings: {name:38s} {row['instances']:3d} instances {len(members):4d} paths, "
                     f"worst {worst:6.3f} ns, least margin {margin:6.3f} ns")
    unlisted = [c for c in report["crossings"] if c["row"] is None]
    lines.append(f"crossings: {len(report['crossings'])} paths, {len(unlisted)} unlisted, "
                 f"{report['synchronous_inputs']} pin paths left to the I/O budgets")
    for failure in report["failures"]:
        lines.append(f"crossings: FAIL {failure}")
    lines.append(f"crossings: {'pass' if report['pass'] else 'fail'}")
    return lines


def write_report(report, path):
    with open(path, "w") as handle:
        json.dump(report, handle, indent=1)
    text = "\n".join(summary_lines(report)) + "\n"
    with open(os.path.splitext(path)[0] + ".txt", "w") as handle:
        handle.write(text)
    print(text, end="")


# ------------------------------------------------------------------------------------------------
# Netlist walk, inside nextpnr

def pairs(mapping):
    # The bound map iterators can be walked once only, so they are copied out.
    copied = []
    for item in mapping:
        copied.append((item.first, item.second))
    return copied


def number(value):
    text = str(value).strip()
    return int(text, 2) if len(text) > 8 and set(text) <= {"0", "1"} else int(text)


class Netlist:
    def __init__(self, context):
        self.context = context
        self.cells = {}
        self.nets = {}
        for name, net in context.nets:
            self.nets[name] = net
        for name, cell in context.cells:
            ports = {}
            inputs = set()
            for port, info in pairs(cell.ports):
                if info.net is not None:
                    ports[port] = info.net.name
                    if str(info.type).endswith("PORT_IN"):
                        inputs.add(port)
            params = {}
            for key, value in pairs(cell.params):
                params[key] = value
            source = ""
            for key, value in pairs(cell.attrs):
                if key == "src":
                    source = str(value)
            self.cells[name] = {"type": cell.type, "ports": ports, "inputs": inputs, "params": params,
                                "src": source}
        self.aliases = {}
        for alias, net in context.net_aliases:
            self.aliases.setdefault(str(net), []).append(str(alias))
        self.drivers = {}
        for name, net in self.nets.items():
            if net.driver.cell is not None:
                self.drivers[name] = (net.driver.cell.name, net.driver.port)
        self.wires = {}
        self.origin_memo = {}
        self.arrival_memo = {}

    def mode(self, cell):
        return str(cell["params"].get("MODE", "LOGIC")).strip()

    def clock_of(self, cell_name, port):
        """Clock of a sequential pin, or None when the pin is not clocked."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        ports = cell["ports"]
        if kind == "TRELLIS_FF":
            clock = ports.get("CLK")
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            if port in IO_UNCLOCKED:
                return None
            clock = ports.get("CLK")
        elif kind == "TRELLIS_COMB" and self.mode(cell) == "DPRAM":
            if not re.match(r"^(WAD\d|WD|WRE|F)$", port):
                return None
            clock = ports.get("WCK")
        elif kind == "DP16KD":
            side = re.match(r"^[A-Z]+?([AB])\d*$", port)
            if side is None:
                return None
            side = side[1]
            # A 36-bit wide block is the pseudo dual-port mode, in which every read pin belongs to
            # CLKB and every other pin to CLKA, DOA and DIB included, as nextpnr times it.
            if number(cell["params"].get("DATA_WIDTH_A", 18)) == 36:
                read = port.startswith("DO") or port in ("OCEB", "CEB") or \
                    re.match(r"^ADB(\d+)$", port) and int(port[3:]) >= 5
                side = "B" if read else "A"
            clock = ports.get("CLK" + side)
        else:
            return None
        return clock_name(clock) if clock else "none"

    def output(self, cell_name, port):
        """How an output pin is driven: (launch clock or None, clock-to-out, origin kind, logic
        inputs as (pin, delay)). The origin kind is 'register', 'pin', 'pll' or None."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return self.clock_of(cell_name, port), CLOCK_TO_OUT[kind], "register", []
        if kind == "TRELLIS_COMB":
            mode = self.mode(cell)
            inputs = []
            for pin in cell["inputs"]:
                if mode == "DPRAM" and pin not in ("A", "B", "C", "D"):
                    continue
                if pin in ("WCK", "WRE", "WD") or pin.startswith("WAD"):
                    continue
                if pin == "FCI":
                    delay = LOGIC_DELAY[("CARRY", port)] if port in ("F", "FCO") else 0.349
                else:
                    delay = LOGIC_DELAY.get((mode, port), 0.500)
                inputs.append((pin, delay))
            if mode == "DPRAM" and port == "F":
                return self.clock_of(cell_name, port), CLOCK_TO_OUT["DPRAM"], "register", inputs
            return None, 0.0, None, inputs
        if kind in ("TRELLIS_RAMW", "DELAYG"):
            return None, 0.0, None, [(pin, 0.0) for pin in cell["inputs"]]
        if kind in ("DP16KD", "IOLOGIC", "SIOLOGIC"):
            clock = self.clock_of(cell_name, port)
            if clock is None:
                return None, 0.0, None, []
            return clock, CLOCK_TO_OUT[kind], "register", []
        if kind == "TRELLIS_IO":
            return (None, CLOCK_TO_OUT[kind], "pin", []) if port == "O" else (None, 0.0, None, [])
        if kind == "EHXPLLL":
            return (None, 0.0, "pll", []) if port == "LOCK" else (None, 0.0, None, [])
        if kind == "DCCA":
            return None, 0.0, None, []
        raise ValueError(f"cell type {kind} ({cell_name}) is not modelled")

    def route(self, net_name, cell_name, port):
        if net_name not in self.wires:
            net = self.nets[net_name]
            delays = {}
            for user in net.users:
                delays[(user.cell.name, user.port)] = \
                    self.context.getDelayNS(self.context.getNetinfoRouteDelay(net, user))
            self.wires[net_name] = delays
        return self.wires[net_name][(cell_name, port)]

    def origins(self, net_name):
        """Launching clocks, 'pin' and 'pll' that reach a net through logic."""
        stack = [net_name]
        while stack:
            current = stack[-1]
            if current in self.origin_memo and self.origin_memo[current] is not None:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.origin_memo[current] = frozenset()
                stack.pop()
                continue
            cell_name, port = driver
            clock, _, origin, inputs = self.output(cell_name, port)
            nets = [self.cells[cell_name]["ports"][pin] for pin, _ in inputs]
            pending = [net for net in nets if net not in self.origin_memo]
            if pending:
                # A net already on the stack is a logic loop, which adds no origin.
                self.origin_memo[current] = None
                stack.extend(pending)
                continue
            found = set()
            if origin == "register":
                found.add(clock)
            elif origin is not None:
                found.add(origin)
            for net in nets:
                found |= self.origin_memo[net] or frozenset()
            self.origin_memo[current] = frozenset(found)
            stack.pop()
        return self.origin_memo[net_name]

    def arrivals(self, net_name, foreign):
        """Launch points behind a net, each with its worst arrival, routing and logic levels.

        Only nets that carry a foreign origin are followed, and any other origin adds a single
        'local' entry, so that the number of distinct sources is still known."""
        key = (net_name, foreign)
        if key in self.arrival_memo:
            return self.arrival_memo[key]
        self.arrival_memo[key] = {}
        result = {}
        driver = self.drivers.get(net_name)
        if driver is not None:
            cell_name, port = driver
            clock, delay, origin, inputs = self.output(cell_name, port)
            if origin == "register":
                result[(cell_name, port, clock)] = (delay, 0.0, 0)
            elif origin is not None:
                result[(cell_name, port, origin)] = (delay, 0.0, 0)
            for pin, cell_delay in inputs:
                input_net = self.cells[cell_name]["ports"][pin]
                carried = self.origins(input_net)
                if not (carried & foreign):
                    if carried:
                        result.setdefault(("local", "", ""), (0.0, 0.0, 0))
                    continue
                wire = self.route(input_net, cell_name, pin)
                for source, (arrival, routing, levels) in self.arrivals(input_net, foreign).items():
                    total = (arrival + wire + cell_delay, routing + wire, levels + 1)
                    if source not in result or total[0] > result[source][0]:
                        result[source] = total
        self.arrival_memo[key] = result
        return result

    def loads(self, cell_name, port):
        return len(self.nets[self.cells[cell_name]["ports"][port]].users)

    def register_names(self, cell_name):
        """The cell name and every name of the net on the register's output."""
        names = [cell_name]
        for port in ("Q", "F"):
            net = self.cells[cell_name]["ports"].get(port)
            if net is not None:
                names.append(net)
                names.extend(alias for alias in self.aliases.get(net, []) if alias != net)
        return names

    def readable(self, cell_name):
        """A name of the register for the report, avoiding names made up by Yosys."""
        names = self.register_names(cell_name)
        plain = [name for name in names[1:] if not re.search(r"_(?:LUT4|TRELLIS|CCU2C|DPRAM)|\$", name)]
        return min(plain, key=len) if plain else cell_name

    def feeds_only_registers(self, cell_name, clock):
        """True when the register's output goes straight to flip-flops of its own clock."""
        output = self.cells[cell_name]["ports"].get("Q")
        if output is None:
            return False
        for user in self.nets[output].users:
            target = user.cell.name
            if self.cells[target]["type"] != "TRELLIS_FF" or user.port not in ("DI", "M"):
                return False
            if self.clock_of(target, user.port) != clock:
                return False
        return True

    def sinks(self):
        """Every clocked input pin with its net, clock and pin group (data or reset)."""
        for cell_name, cell in self.cells.items():
            for port in cell["inputs"]:
                if port in ("CLK", "WCK", "CLKA", "CLKB", "ECLK"):
                    continue
                clock = self.clock_of(cell_name, port)
                if clock is None:
                    continue
                group = "data"
                if cell["type"] == "TRELLIS_FF" and port == "LSR" and \
                        str(cell["params"].get("SRMODE", "")).strip() == "ASYNC":
                    group = "reset"
                yield cell_name, port, cell["ports"][port], clock, group


def extract(context):
    netlist = Netlist(context)
    crossings = []
    synchronous_inputs = 0
    for cell_name, port, net_name, clock, group in netlist.sinks():
        foreign = frozenset(origin for origin in netlist.origins(net_name) if origin != clock)
        if not foreign:
            continue
        arrivals = netlist.arrivals(net_name, foreign)
        wire = netlist.route(net_name, cell_name, port)
        for source, (arrival, routing, levels) in arrivals.items():
            source_cell, source_port, source_clock = source
            if source_cell == "local":
                continue
            source_type = source_clock if source_clock in ("pin", "pll") else "register"
            source_src = netlist.cells[source_cell]["src"] if source_type == "register" else ""
            matches = match_rows(netlist.register_names(cell_name), netlist.cells[cell_name]["src"],
                                 source_src, group, source_type)
            if not matches and source_type == "pin" and \
                    not ASYNC_PINS.match(source_cell.removesuffix("$tr_io")):
                synchronous_inputs += 1
                continue

            # A register merged from several rows is held to the tightest of their bounds.
            row, instances = min(matches, key=lambda match: bound_of(match[0][1], source_clock, clock) or 0.0) \
                if matches else (None, [])
            problems = []
            if row is not None and row[2] and "chain" in row[2] and group == "data":
                if len(arrivals) > 1:
                    problems.append(f"logic ahead of the synchronizer merges {len(arrivals)} sources")
                if not netlist.feeds_only_registers(cell_name, clock):
                    problems.append("first stage drives more than the next stage")
            crossings.append({
                "row": row[0] if row else None,
                "kind": row[1] if row else None,
                "instance": instances[0] if instances else None,
                "matches": {match[0][0]: match[1] for match in matches},
                "source": source_cell,
                "source_register": netlist.readable(source_cell) if source_type == "register" else source_cell,
                "source_port": source_port,
                "source_clock": source_clock,
                "sink": cell_name,
                "sink_register": netlist.readable(cell_name),
                "sink_port": port,
                "sink_clock": clock,
                "launch_loads": netlist.loads(source_cell, source_port) if source_type == "register" else None,
                "delay_ns": round(arrival + wire, 3),
                "routing_ns": round(routing + wire, 3),
                "logic_levels": levels,
                "problems": problems,
            })
    return crossings, synchronous_inputs


def build_report(crossings, synchronous_inputs, scale=1.0, launch_loads=LAUNCH_LOADS):
    failures, skews = judge(crossings, scale, launch_loads)
    return {"bound_scale": scale, "launch_loads": launch_loads, "pass": not failures, "failures": failures,
            "rows": row_counts(crossings), "skew": skews, "synchronous_inputs": synchronous_inputs,
            "crossings": sorted(crossings, key=lambda c: (c["row"] or "", c["sink"], c["source"]))}


def post_route(context):
    path = os.environ.get("CROSSING_REPORT", "crossings.json")
    try:
        crossings, synchronous_inputs = extract(context)
        report = build_report(crossings, synchronous_inputs)
    except Exception:
        # A crash leaves a failed report rather than stopping nextpnr before its own outputs.
        report = {"bound_scale": 1.0, "pass": False, "rows": {}, "skew": [], "crossings": [],
                  "synchronous_inputs": 0,
                  "failures": ["crossing check crashed: " + traceback.format_exc().strip().splitlines()[-1]]}
        traceback.print_exc()
    write_report(report, path)


# ------------------------------------------------------------------------------------------------
# Shell

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="crossing report written inside nextpnr")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every bound")
    parser.add_argument("--launch-loads", type=int, default=LAUNCH_LOADS,
                        help="loads allowed on the launching register of a level or pointer crossing")
    parser.add_argument("--out", help="report to write after judging again")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            old = json.load(handle)
        crossings = old["crossings"]
        synchronous_inputs = old["synchronous_inputs"]
        crashed = [f for f in old["failures"] if f.startswith("crossing check crashed")]
    except (OSError, ValueError, KeyError, TypeError) as problem:
        print(f"crossings: cannot read {args.report}: {problem}")
        return 2
    report = build_report(crossings, synchronous_inputs, args.scale, args.launch_loads)
    if crashed:
        report["failures"][:0] = crashed
        report["pass"] = False
    if args.out:
        write_report(report, args.out)
    else:
        print("\n".join(summary_lines(report)))
    return 0 if report["pass"] else 1


if "ctx" in globals():
    post_route(ctx)
elif __name__ == "__main__":
    sys.exit(main())
