import argparse
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# CHAIN PLAN
CHAIN_CLOCKS = ["core_clk"] * 6 + ["ctrl_clk", "fb_clk"]
SCAN_ENABLE = "scan_en"
SYNC_FIRST_STAGE = "sync_stage1"

# Every chain shows at least this many pattern bits at scan_out. Each bit passes every flop of its chain,
# so 256 random bits give every flop both values and both transitions many times over, and no wrong length
# can match by chance. A pattern as long as the chains would add minutes of simulation and no fault.
PATTERN_BITS = 256

# CELL CLASSES
CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"^(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|probe_p|probec_p)_\d+$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^s?dlclkp_\d+$")
FLOP = re.compile(r"^s?e?df\w+_\d+$")
LATCH = re.compile(r"^dl[xr]\w+_\d+$")

ASSIGN = "<assign>"
PORT = "<port>"


class CheckError(Exception):
    pass


# CELL MODELS
def read_cell_outputs(paths):
    outputs = {}
    pins = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    pins.setdefault(module, set())
                    continue
                if module is None:
                    continue
                match = re.match(r"\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
                if match:
                    pins[module].add(match.group(2))
                    if match.group(1) == "output":
                        outputs[module].add(match.group(2))
                elif re.match(r"\s*endmodule", line):
                    module = None
    return outputs, pins


# NETLIST
TOKEN = re.compile(r"\\(\S+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\[\s*\d+\s*(?::\s*\d+\s*)?\])"
                   r"|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
                   r"|(\d+)"
                   r"|(\S)")


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, name, select, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif select is not None:
            yield "select", select.replace(" ", "")
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            tokens = list(tokenize(handle.read()))
        self.position = 0
        self.tokens = tokens
        self.top = None
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind is not None and token[0] != kind) or (value is not None and token[1] != value):
            raise CheckError("netlist parse error at token %d: expected %s %s, found %s %s"
                             % (self.position, kind, value or "", token[0], token[1]))
        self.position += 1
        return token[1]

    def parse(self):
        self.take("name", "module")
        self.top = self.take("name")
        while self.take() != ";":
            pass
        while True:
            keyword = self.peek()
            if keyword == ("name", "endmodule"):
                self.take()
                break
            if keyword[0] != "name":
                raise CheckError("netlist parse error at token %d: %s" % (self.position, keyword[1]))
            if keyword[1] in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif keyword[1] == "assign":
                self.parse_assign()
            else:
                self.parse_instance()
        if self.peek()[0] != "end":
            raise CheckError("netlist holds more than one module, so it is not flat")

    def parse_declaration(self):
        kind = self.take("name")
        bits = None
        if self.peek()[0] == "select":
            numbers = [int(n) for n in self.take("select").strip("[]").split(":")]
            high, low = numbers[0], numbers[-1]
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        while True:
            name = self.take("name")
            if bits is not None:
                self.ranges[name] = bits
            nets = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
            if kind == "input":
                self.inputs.update(nets)
            elif kind == "output":
                self.outputs.update(nets)
            elif kind == "inout":
                raise CheckError("netlist has an inout port %s" % name)
            if self.take("symbol") == ";":
                break

    def parse_reference(self):
        kind, value = self.peek()
        if kind == "constant":
            self.take()
            return [value]
        name = self.take("name")
        if self.peek()[0] == "select":
            return [name + self.take("select")]
        if name in self.ranges:
            return ["%s[%d]" % (name, bit) for bit in self.ranges[name]]
        return [name]

    def parse_expression(self):
        if self.peek() == ("symbol", "{"):
            self.take()
            nets = []
            while True:
                nets.extend(self.parse_reference())
                if self.take("symbol") == "}":
                    return nets
        return self.parse_reference()

    def parse_assign(self):
        self.take("name", "assign")
        left = self.parse_expression()
        self.take("symbol", "=")
        right = self.parse_expression()
        self.take("symbol", ";")
        if len(left) != len(right):
            raise CheckError("assign of %d bits to %d bits" % (len(right), len(left)))
        self.assigns.extend(zip(left, right))

    def parse_instance(self):
        master = self.take("name")
        name = self.take("name")
        self.take("symbol", "(")
        connections = {}
        while self.peek() != ("symbol", ")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            nets = []
            if self.peek() != ("symbol", ")"):
                nets = self.parse_expression()
            self.take("symbol", ")")
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    connections["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            if self.peek() == ("symbol", ","):
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        if name in self.instances:
            raise CheckError("instance %s appears twice" % name)
        self.instances[name] = (master, connections)


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cell_outputs):
        self.netlist = netlist
        self.driver = {}
        self.sinks = {}
        for net in netlist.inputs:
            self.add_driver(net, (PORT, net))
        for name, (master, connections) in netlist.instances.items():
            if master not in cell_outputs:
                raise CheckError("no model for cell %s of %s" % (master, name))
            outputs = cell_outputs[master]
            for pin, net in connections.items():
                if "'" in net:
                    continue
                if pin.split("[")[0] in outputs:
                    self.add_driver(net, (name, pin))
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for left, right in netlist.assigns:
            self.add_driver(left, (ASSIGN, right))
            self.sinks.setdefault(right, []).append((ASSIGN, left))

    def add_driver(self, net, driver):
        if net in self.driver:
            raise CheckError("net %s has two drivers, %s and %s" % (net, self.driver[net][0], driver[0]))
        self.driver[net] = driver

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin(self, name, pin):
        return self.netlist.instances[name][1].get(pin)


def cell_class(master):
    if not master.startswith(CELL_PREFIX):
        return "macro"
    base = master[len(CELL_PREFIX):]
    if BUFFER.match(base):
        return "buffer"
    if INVERTER.match(base):
        return "inverter"
    if CLOCK_GATE.match(base):
        return "clock_gate"
    if FLOP.match(base):
        return "flop"
    if LATCH.match(base):
        return "latch"
    return "logic"


def buffer_output(graph, name):
    master = graph.master(name)
    if cell_class(master) == "buffer":
        return graph.pin(name, "X"), 0
    return graph.pin(name, "Y"), 1


# Walks back from a net through buffers, inverters and clock gates to the input port that drives it.
def trace_back(graph, net, through_gates):
    parity = 0
    visited = set()
    while True:
        if net is None or net in visited:
            return None, "an open or looped net"
        visited.add(net)
        driver = graph.driver.get(net)
        if driver is None:
            return None, "undriven net %s" % net
        source, pin = driver
        if source == PORT:
            return (net, parity), None
        if source == ASSIGN:
            net = pin
            continue
        kind = cell_class(graph.master(source))
        if kind in ("buffer", "inverter"):
            net = graph.pin(source, "A")
            if kind == "inverter":
                parity ^= 1
        elif kind == "clock_gate" and through_gates:
            net = graph.pin(source, "CLK")
        else:
            return None, "%s (%s)" % (source, graph.master(source))


# Finds every SCD pin and scan_out port that a net reaches through buffers and inverters alone.
def scan_successors(graph, start, scan_outputs):
    found = []
    stack = [start]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            found.append(("port", net, parity))
        for sink, pin in graph.sinks.get(net, ()):
            if sink == ASSIGN:
                stack.append((pin, parity))
                continue
            kind = cell_class(graph.master(sink))
            if kind == "flop" and pin == "SCD":
                found.append(("flop", sink, parity))
            elif kind in ("buffer", "inverter") and pin == "A":
                output, inversion = buffer_output(graph, sink)
                stack.append((output, parity ^ inversion))
    return found


# CHAIN TRACING
def trace_chains(graph, cell_pins):
    problems = []
    netlist = graph.netlist
    chain_count = len([net for net in netlist.inputs if re.match(r"scan_in\[\d+\]$", net)])
    if chain_count != len(CHAIN_CLOCKS):
        raise CheckError("netlist has %d scan_in bits, the chain plan %d" % (chain_count, len(CHAIN_CLOCKS)))
    scan_outputs = set("scan_out[%d]" % k for k in range(chain_count))
    missing = scan_outputs - netlist.outputs
    if missing:
        raise CheckError("netlist lacks %s" % ", ".join(sorted(missing)))

    flops = sorted(name for name, (master, _) in netlist.instances.items() if cell_class(master) == "flop")
    for name, (master, _) in sorted(netlist.instances.items()):
        if cell_class(master) == "latch":
            problems.append("latch %s (%s) is in no chain" % (name, master))
        if cell_class(master) == "clock_gate":
            if "SCE" not in cell_pins[master]:
                problems.append("clock gate %s (%s) has no scan enable" % (name, master))
                continue
            root, reason = trace_back(graph, graph.pin(name, "SCE"), False)
            if root != (SCAN_ENABLE, 0):
                problems.append("SCE of clock gate %s is driven by %s" % (name, reason or root))

    # Clock, edge, enable and reset value of each flop
    details = {}
    for name in flops:
        master = graph.master(name)
        pins = cell_pins[master]
        if "SCD" not in pins:
            problems.append("flop %s (%s) is not a scan flop" % (name, master))
            continue
        clock_pin = "CLK_N" if "CLK_N" in pins else "CLK"
        root, reason = trace_back(graph, graph.pin(name, clock_pin), True)
        if root is None:
            problems.append("clock of %s passes through %s" % (name, reason))
            root = ("unknown", 0)
        clock, parity = root
        edge = "rise" if parity ^ (clock_pin == "CLK_N") == 0 else "fall"
        enable, reason = trace_back(graph, graph.pin(name, "SCE"), False)
        if enable != (SCAN_ENABLE, 0):
            problems.append("SCE of %s is driven by %s" % (name, reason or enable))
        has_reset = "RESET_B" in pins
        has_set = "SET_B" in pins
        reset_value = None
        if has_reset != has_set:
            reset_value = 1 if has_set else 0
        details[name] = {"clock": clock, "edge": edge, "reset": reset_value}

    # Walk from each scan_in to its scan_out
    chains = []
    owner = {}
    for k in range(chain_count):
        chain = {"index": k, "flops": [], "hops": [], "complete": False}
        chains.append(chain)
        successors = scan_successors(graph, ("scan_in[%d]" % k, 0), scan_outputs)
        current = "scan_in[%d]" % k
        while True:
            if len(successors) != 1:
                targets = ", ".join(target for _, target, _ in successors) or "nothing"
                problems.append("chain %d: %s feeds %s" % (k, current, targets))
                break
            kind, target, parity = successors[0]
            chain["hops"].append(parity)
            if kind == "port":
                if target != "scan_out[%d]" % k:
                    problems.append("chain %d ends at %s" % (k, target))
                else:
                    chain["complete"] = True
                break
            if target in owner:
                problems.append("chain %d reaches %s a second time (first in chain %d)"
                                % (k, target, owner[target]))
                break
            owner[target] = k
            chain["flops"].append(target)
            current = target
            successors = []
            for pin, inversion in (("Q", 0), ("Q_N", 1)):
                net = graph.pin(target, pin)
                if net is not None:
                    successors.extend(scan_successors(graph, (net, inversion), scan_outputs))

    # Chain rules
    for chain in chains:
        k = chain["index"]
        members = [details[name] for name in chain["flops"] if name in details]
        clocks = sorted(set("%s %s" % (member["clock"], member["edge"]) for member in members))
        chain["clock"] = ", ".join(clocks) or "none"
        if not chain["flops"]:
            problems.append("chain %d has no flops" % k)
        elif len(clocks) > 1:
            problems.append("chain %d mixes clocks: %s" % (k, chain["clock"]))
        elif clocks[0] != "%s rise" % CHAIN_CLOCKS[k]:
            problems.append("chain %d runs on %s instead of %s" % (k, chain["clock"], CHAIN_CLOCKS[k]))
        if chain["flops"] and SYNC_FIRST_STAGE in chain["flops"][-1]:
            problems.append("chain %d ends on synchronizer stage %s" % (k, chain["flops"][-1]))

    outside = [name for name in flops if name not in owner]
    if outside:
        shown = ", ".join(outside[:5]) + (" and %d more" % (len(outside) - 5) if len(outside) > 5 else "")
        problems.append("%d flops are in no chain: %s" % (len(outside), shown))
    return chains, details, flops, problems


# ORDER AGAINST THE STITCHING REPORT
def read_order(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.match(r"chain (\d+) clock (\S+) length (\d+) last (\S+)$", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(3)), "flops": []}
            elif line.startswith("  ") and current is not None and line.strip():
                chains[current]["flops"].append(line.strip().replace("\\", ""))
            else:
                raise CheckError("%s line %d is not understood: %s" % (path, number, line))
    for k, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise CheckError("%s gives chain %d a length of %d but lists %d flops"
                             % (path, k, chain["length"], len(chain["flops"])))
    return chains


def compare_order(chains, order):
    problems = []
    for chain in chains:
        k = chain["index"]
        if k not in order:
            problems.append("chain %d is missing from the stitching report" % k)
            continue
        listed = order[k]["flops"]
        traced = chain["flops"]
        if listed == traced:
            continue
        for position in range(max(len(listed), len(traced))):
            traced_name = traced[position] if position < len(traced) else "the chain end"
            listed_name = listed[position] if position < len(listed) else "the chain end"
            if traced_name != listed_name:
                problems.append("chain %d position %d is %s in the netlist and %s in the stitching report"
                                % (k, position, traced_name, listed_name))
                break
    return problems


# SIMULATION
def write_pattern(path, cycles, seed):
    generator = random.Random(seed)
    words = [[generator.randint(0, 1) for _ in CHAIN_CLOCKS] for _ in range(cycles)]
    with open(path, "w") as handle:
        for word in words:
            handle.write("".join(str(bit) for bit in reversed(word)) + "\n")
    return words


def run(command, log_path, started, timeout):
    remaining = max(1, timeout - (time.time() - started))
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=remaining)
        except subprocess.TimeoutExpired:
            raise CheckError("%s stopped at the time limit of %d s for the whole check" % (command[0], timeout))
        log.write(result.stdout)
    if result.returncode != 0:
        tail = result.stdout.strip().splitlines()[-5:]
        raise CheckError("%s exited with %d: %s" % (command[0], result.returncode, " | ".join(tail)))
    return result.stdout


def simulate(netlist_path, out, cycles, seed, timeout, started):
    cells = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    pattern_path = os.path.join(out, "pattern.mem")
    words = write_pattern(pattern_path, cycles, seed)
    program = os.path.join(out, "scan_sim.vvp")

    # UNIT_DELAY gives each flop 1 ns from clock to Q while the clock trees switch in zero time, so no
    # capture races the clock through the buffers of a tree.
    compile_command = [
        "iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_sim_tb", "-o", program,
        os.path.join(HERE, "scan_sim_tb.v"),
        os.path.join(HERE, "sky130_sram_1kbyte_1rw1r_32x256_8.v"),
        os.path.join(cells, "primitives.v"),
        os.path.join(cells, "sky130_fd_sc_hd.v"),
        netlist_path,
    ]
    run(compile_command, os.path.join(out, "compile.log"), started, timeout)

    simulate_command = ["vvp", "-n", program, "+pattern=" + pattern_path, "+cycles=%d" % cycles]
    text = run(simulate_command, os.path.join(out, "simulate.log"), started, timeout)

    strobes = []
    done = False
    for line in text.splitlines():
        match = re.match(r"strobe (\d+) ([01xzXZ]{%d})$" % len(CHAIN_CLOCKS), line)
        if match and not done and int(match.group(1)) == len(strobes):
            strobes.append(match.group(2).lower()[::-1])
        elif line == "shift done" and not done:
            done = True
        elif re.match(r"\S+:\d+: \$finish called at \d+ \(1ps\)$", line) and done:
            pass
        else:
            raise CheckError("simulation line is not understood: %s" % line)
    if not done or len(strobes) != cycles:
        raise CheckError("simulation gave %d of %d strobes" % (len(strobes), cycles))
    return words, strobes


# The shift seen at scan_out, for a failure report: the smallest delay after which the whole rest of the
# observed stream equals the pattern.
def observed_length(observed, expected_pattern):
    window = expected_pattern[:32]
    start = observed.find(window)
    while start >= 0:
        count = min(len(observed) - start, len(expected_pattern))
        if observed[start:start + count] == expected_pattern[:count]:
            return start
        start = observed.find(window, start + 1)
    return None


def check_chain(chain, details, words, strobes):
    k = chain["index"]
    length = len(chain["flops"])
    hops = chain["hops"]
    observed = "".join(strobe[k] for strobe in strobes)

    # Each bit reaches scan_out through the hops from its own flop onward.
    tail_parity = [0] * (length + 1)
    tail_parity[length] = hops[length]
    for position in range(length - 1, -1, -1):
        tail_parity[position] = tail_parity[position + 1] ^ hops[position]
    expected_reset = ""
    for strobe in range(min(length, len(strobes))):
        position = length - 1 - strobe
        value = details[chain["flops"][position]]["reset"]
        expected_reset += "?" if value is None else str(value ^ tail_parity[position + 1])
    expected_pattern = "".join(str(words[cycle][k] ^ tail_parity[0]) for cycle in range(len(strobes) - length))

    # A flop without a reset (the feedback FIFO words) may still be unknown when its first strobe comes.
    unknown = sum(1 for cycle, bit in enumerate(observed)
                  if bit not in "01" and not (cycle < len(expected_reset) and expected_reset[cycle] == "?"))
    reset_errors = sum(1 for seen, wanted in zip(observed, expected_reset) if wanted != "?" and seen != wanted)
    pattern_errors = sum(1 for seen, wanted in zip(observed[length:], expected_pattern) if seen != wanted)
    first = None
    for cycle, (seen, wanted) in enumerate(zip(observed, expected_reset + expected_pattern)):
        if wanted != "?" and seen != wanted:
            first = cycle
            break
    result = {
        "unknown": unknown,
        "reset_errors": reset_errors,
        "pattern_errors": pattern_errors,
        "pattern_bits": len(expected_pattern),
        "first": first,
        "inverted": tail_parity[0],
        "seen_after": observed_length(observed, expected_pattern) if pattern_errors else length,
    }
    result["pass"] = (unknown == 0 and reset_errors == 0 and pattern_errors == 0
                      and len(expected_pattern) >= PATTERN_BITS)
    return result


# REPORT
def write_chain_list(path, chains):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write("chain %d clock %s length %d\n" % (chain["index"], chain["clock"], len(chain["flops"])))
            for name, parity in zip(chain["flops"], chain["hops"][1:]):
                handle.write("  %s%s\n" % (name, " inverted" if parity else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", help="stitching report to hold the traced order to")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=480)
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "scan_sim.txt")
    report = ["netlist %s" % arguments.netlist]
    problems = []
    chains = []
    results = {}
    cycles = 0

    try:
        for path in [arguments.netlist] + ([arguments.order] if arguments.order else []):
            if not os.path.isfile(path):
                raise CheckError("missing input %s" % path)
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")

        # Structure
        cells = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
        cell_outputs, cell_pins = read_cell_outputs([os.path.join(cells, "sky130_fd_sc_hd.v"),
                                                     os.path.join(HERE, "sky130_sram_1kbyte_1rw1r_32x256_8.v")])
        netlist = Netlist(arguments.netlist)
        graph = Graph(netlist, cell_outputs)
        chains, details, flops, problems = trace_chains(graph, cell_pins)
        write_chain_list(os.path.join(arguments.out, "chains.txt"), chains)
        report.append("cells %d" % len(netlist.instances))
        report.append("flops %d" % len(flops))
        if arguments.order:
            problems += compare_order(chains, read_order(arguments.order))
            report.append("order %s" % arguments.order)
        print("scan-sim: %d cells, %d flops, traced in %.0f s"
              % (len(netlist.instances), len(flops), time.time() - started))

        # Flush
        if problems:
            report.append("flush not run, since the chains are broken")
        else:
            longest = max(len(chain["flops"]) for chain in chains)
            cycles = longest + PATTERN_BITS
            report.append("cycles %d" % cycles)
            report.append("seed %d" % arguments.seed)
            words, strobes = simulate(arguments.netlist, arguments.out, cycles, arguments.seed,
                                      arguments.timeout, started)
            for chain in chains:
                result = check_chain(chain, details, words, strobes)
                results[chain["index"]] = result
                if not result["pass"]:
                    seen = result["seen_after"]
                    if seen is None:
                        delay = "pattern never seen whole"
                    else:
                        delay = "pattern seen after %d shifts" % seen
                    problems.append("chain %d: %d unknown, %d reset and %d pattern bits wrong from strobe %s, "
                                    "%s, length %d" % (chain["index"], result["unknown"], result["reset_errors"],
                                                       result["pattern_errors"], result["first"], delay,
                                                       len(chain["flops"])))
    except CheckError as error:
        problems.append(str(error))
    except Exception as error:
        problems.append("crash: %s: %s" % (type(error).__name__, error))

    # Table and verdict
    seconds = time.time() - started
    report.append("")
    report.append("%-6s %-14s %7s %9s %8s %7s  %s" % ("chain", "clock", "length", "inverted", "checked", "result",
                                                      "last flop"))
    for chain in chains:
        k = chain["index"]
        result = results.get(k)
        verdict = "pass" if result and result["pass"] else ("fail" if result else "-")
        report.append("%-6d %-14s %7d %9s %8s %7s  %s" % (
            k, chain["clock"], len(chain["flops"]),
            ("yes" if result["inverted"] else "no") if result else "-",
            result["pattern_bits"] if result else "-", verdict,
            chain["flops"][-1] if chain["flops"] else "-"))
    report.append("")
    report.extend("problem %s" % problem for problem in problems)
    report.append("seconds %.0f" % seconds)
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    if problems:
        verdict = "SCAN SIM FAIL: " + "; ".join(problems[:6]) + ("; and %d more" % (len(problems) - 6)
                                                                 if len(problems) > 6 else "")
    else:
        verdict = "SCAN SIM PASS: %d chains, lengths %s, %d flops, %d shift cycles, %.0f s" % (
            len(chains), lengths, sum(len(chain["flops"]) for chain in chains), cycles, seconds)
    report.append(verdict)
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    shown = [line for line in report if not line.startswith("problem ")]
    shown[-2:-2] = ["problem %s" % problem for problem in problems[:20]]
    print("\n".join(shown))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
