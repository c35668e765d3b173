#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_NETLIST = "build/flow/results/ihp-sg13g2/rudbeckia_eq/base/6_final.v"
TOP = "rudbeckia_eq"
CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["clk_reg"]
EXTRA_CYCLES = 100
Q_DELAY_NS = 0.1


class CheckError(Exception):
    pass


def pdk_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    srams = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    for path in (cells, srams):
        if not os.path.isdir(path):
            raise CheckError(f"cell models not found: {path}")
    return cells, srams


COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


def strip_comments(text):
    # comments and attributes go, escaped identifiers stay whole
    return COMMENT.sub(lambda match: match.group(1) or " ", text)


# cell models

class Cell:
    def __init__(self, body):
        self.directions = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", body):
            for pin in names.replace(",", " ").split():
                self.directions[pin] = direction
        self.inputs = [p for p, d in self.directions.items() if d == "input"]
        self.outputs = [p for p, d in self.directions.items() if d == "output"]
        self.is_flop = re.search(r"\bihp_dff", body) is not None
        self.is_scan_flop = self.is_flop and {"SCD", "SCE", "CLK", "Q"} <= set(self.directions)
        self.is_clock_gate = "GCLK" in self.outputs and "CLK" in self.inputs
        self.transfer = None
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = body.split("specify")[0]
            pins = (self.outputs[0], self.inputs[0])
            if re.search(rf"\bbuf\s*\(\s*{pins[0]}\s*,\s*{pins[1]}\s*\)", function):
                self.transfer = 0
            elif re.search(rf"\bnot\s*\(\s*{pins[0]}\s*,\s*{pins[1]}\s*\)", function):
                self.transfer = 1


def read_models(path):
    with open(path) as source:
        text = strip_comments(source.read())
    return {name: Cell(body) for name, body in
            re.findall(r"\bmodule\s+(\w+)\s*\([^)]*\)\s*;(.*?)\bendmodule", text, flags=re.S)}


# netlist

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
  | (?P<other>\S)
""", re.X)


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            raise CheckError(f"unexpected character '{match.group()}' in the netlist")
        value = match.group(kind)
        yield ("name" if kind == "escaped" else kind), value


class Netlist:
    def __init__(self, path, models):
        self.models = models
        self.widths = {}
        self.ports = {}
        self.bit_ids = {}
        self.parent = []
        self.instances = []
        with open(path) as source:
            text = strip_comments(source.read())
        self.tokens = list(tokenize(text))
        self.position = 0
        self.parse()

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise CheckError("the netlist ends early")
        if expected is not None and value != expected:
            raise CheckError(f"expected '{expected}' in the netlist, found '{value}' "
                             f"(token {self.position})")
        self.position += 1
        return value

    def bit(self, key):
        index = self.bit_ids.get(key)
        if index is None:
            index = len(self.parent)
            self.bit_ids[key] = index
            self.parent.append(index)
        return index

    def find(self, index):
        root = index
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[index] != root:
            self.parent[index], index = root, self.parent[index]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)

    def parse(self):
        while self.peek()[0] is not None:
            if self.take() != "module":
                continue
            name = self.take()
            if name == TOP:
                self.parse_module()
                return
            while self.take() != "endmodule":
                pass
        raise CheckError(f"module {TOP} not found in the netlist")

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_module(self):
        if self.peek()[1] == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration(word)
            elif word == "assign":
                self.parse_assign()
            else:
                self.parse_instance(word)

    def parse_declaration(self, kind):
        bus = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            bus = self.parse_range()
        while True:
            name = self.take()
            if bus is not None:
                self.widths[name] = bus
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if kind in ("supply0", "supply1"):
                for bit in self.expand(name):
                    self.join(bit, self.bit(("#const", "1" if kind == "supply1" else "0")))
            if self.take() == ";":
                return

    def expand(self, name, select=None):
        bus = self.widths.get(name)
        if select is None:
            if bus is None:
                return [self.bit((name, None))]
            msb, lsb = bus
            step = -1 if msb >= lsb else 1
            return [self.bit((name, i)) for i in range(msb, lsb + step, step)]
        msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [self.bit((name, i)) for i in range(msb, lsb + step, step)]

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return self.constant(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return self.expand(name, (msb, lsb))
        return self.expand(name)

    def constant(self, text):
        text = text.replace(" ", "").replace("_", "")
        if "'" not in text:
            return [self.bit(("#const", b)) for b in format(int(text), "032b")]
        size, value = text.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value[1:] if value[0] not in "sS" else value[2:]
        per_digit = {"b": 1, "o": 3, "h": 4, "d": None}[base]
        if per_digit is None:
            bits = format(int(digits), "b")
        else:
            bits = ""
            for digit in digits.lower():
                bits += digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
        width = int(size) if size else len(bits)
        bits = bits.rjust(width, "0")[-width:]
        return [self.bit(("#const", b.replace("?", "z"))) for b in bits]

    def parse_assign(self):
        while True:
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            if len(left) != len(right):
                raise CheckError("an assign in the netlist joins buses of different widths")
            for a, b in zip(left, right):
                self.join(a, b)
            if self.take() == ";":
                return

    def parse_instance(self, cell):
        if cell not in self.models:
            raise CheckError(f"no model for cell {cell} in the netlist")
        if self.peek()[1] == "#":
            raise CheckError(f"parameters on the cell {cell} are not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                raise CheckError(f"instance {name} connects its pins by position")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    def connect(self):
        self.loads = {}
        self.drivers = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            model = self.models[cell]
            for pin, bits in pins.items():
                direction = model.directions.get(pin)
                if direction is None:
                    raise CheckError(f"cell {cell} has no pin {pin} (instance {name})")
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((index, pin, offset))
                    else:
                        self.loads.setdefault(net, []).append((index, pin, offset))
        self.port_nets = {}
        for port in self.ports:
            for position, bit in enumerate(reversed(self.expand(port))):
                self.port_nets.setdefault(self.find(bit), []).append((port, position))

    def port_net(self, port, position):
        bits = list(reversed(self.expand(port)))
        return self.find(bits[position])

    def pin_net(self, index, pin):
        bits = self.instances[index][2].get(pin, [])
        return self.find(bits[0]) if bits else None


# chain tracing

def scan_loads(netlist, starts):
    # follow buffers and inverters, so that hold and repair buffers on a chain are transparent
    found = []
    ports = []
    pending = list(starts)
    seen = set()
    while pending:
        net, polarity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        ports += [(port, position, polarity) for port, position in netlist.port_nets.get(net, [])
                  if port == "scan_out"]
        for index, pin, _ in netlist.loads.get(net, []):
            model = netlist.models[netlist.instances[index][0]]
            if model.is_scan_flop and pin == "SCD":
                found.append((index, polarity))
            elif model.transfer is not None:
                output = netlist.pin_net(index, model.outputs[0])
                if output is not None:
                    pending.append((output, polarity ^ model.transfer))
    return found, ports


def clock_port(netlist, net):
    for _ in range(200):
        for port, _ in netlist.port_nets.get(net, []):
            if netlist.ports[port] == "input":
                return port
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        index = drivers[0][0]
        model = netlist.models[netlist.instances[index][0]]
        if model.is_clock_gate:
            net = netlist.pin_net(index, "CLK")
        elif model.transfer is not None:
            net = netlist.pin_net(index, model.inputs[0])
        else:
            return None
    return None


def trace_chains(netlist):
    chains = []
    owner = {}
    for chain in range(CHAINS):
        starts = [(netlist.port_net("scan_in", chain), 0)]
        flops = []
        while True:
            found, ports = scan_loads(netlist, starts)
            where = f"scan_in[{chain}]" if not flops else netlist.instances[flops[-1]][1]
            if len(found) + len(ports) > 1:
                targets = [netlist.instances[i][1] for i, _ in found] + [f"{p}[{n}]" for p, n, _ in ports]
                raise CheckError(f"chain {chain} forks after {where} into {', '.join(targets)}")
            if ports:
                port, position, polarity = ports[0]
                if position != chain:
                    raise CheckError(f"chain {chain} leaves through scan_out[{position}] after {where}")
                break
            if not found:
                raise CheckError(f"chain {chain} breaks after {where}: it reaches neither an SCD pin "
                                 f"nor scan_out[{chain}]")
            index, polarity = found[0]
            if index in owner:
                other = owner[index]
                text = "loops back to" if other == chain else f"runs into chain {other} at"
                raise CheckError(f"chain {chain} {text} {netlist.instances[index][1]}")
            owner[index] = chain
            flops.append(index)
            if netlist.pin_net(index, "SCE") is None:
                raise CheckError(f"scan flop {netlist.instances[index][1]} has no scan enable")
            starts = [(netlist.pin_net(index, pin), polarity ^ inversion)
                      for pin, inversion in (("Q", 0), ("Q_N", 1)) if netlist.pin_net(index, pin) is not None]
        chains.append({"flops": flops, "inversion": polarity})
    return chains, owner


def check_coverage(netlist, chains, owner):
    missing = []
    plain = []
    for index, (cell, name, _) in enumerate(netlist.instances):
        model = netlist.models[cell]
        if model.is_scan_flop and index not in owner:
            missing.append(name)
        elif model.is_flop and not model.is_scan_flop:
            plain.append(name)
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    for chain, data in enumerate(chains):
        clocks = {}
        for index in data["flops"]:
            net = netlist.pin_net(index, "CLK")
            port = clock_port(netlist, net) if net is not None else None
            clocks.setdefault(port, netlist.instances[index][1])
        if set(clocks) != {CHAIN_CLOCKS[chain]}:
            found = ", ".join(f"{port} ({name})" for port, name in clocks.items())
            problems.append(f"chain {chain} should be clocked by {CHAIN_CLOCKS[chain]} alone, "
                            f"its flops are clocked by {found}")
    if problems:
        raise CheckError("; ".join(problems))


# simulation

def cell_library(cells_dir, work):
    # The models give Q no delay, so a flop behind a deeper clock tree or a clock gate sees the
    # clock a few delta cycles late and takes the new Q of its predecessor. A small Q delay in a
    # derived copy under the work folder keeps every capture on the old value.
    with open(os.path.join(cells_dir, "sg13g2_stdcell.v")) as source:
        text = source.read()
    text, count = re.subn(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,", rf"\1buf #{Q_DELAY_NS} (\2,", text, flags=re.M)
    if count == 0:
        raise CheckError("no flop output found to delay in the cell models")
    path = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    with open(path, "w") as target:
        target.write(text)
    return [os.path.join(cells_dir, "sg13g2_udp.v"), path]


def sram_models(netlist, srams_dir):
    files = []
    used = {cell for cell, _, _ in netlist.instances if cell.startswith("RM_IHPSG13")}
    for cell in sorted(used):
        path = os.path.join(srams_dir, cell + ".v")
        files.append(path)
        with open(path) as source:
            cores = set(re.findall(r"\b(SRAM_\w+)\s*#", source.read()))
        for core in cores:
            for name in sorted(os.listdir(srams_dir)):
                with open(os.path.join(srams_dir, name)) as candidate:
                    if re.search(rf"\bmodule\s+{core}\b", candidate.read()):
                        files.append(os.path.join(srams_dir, name))
                        break
            else:
                raise CheckError(f"no model defines {core}, which {cell} uses")
    return sorted(set(files), key=files.index)


def simulate(netlist_path, netlist, chains, work, seed, srams_dir, cells_dir):
    lengths = [len(c["flops"]) for c in chains]
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern_path = os.path.join(work, "pattern.hex")
    response_path = os.path.join(work, "response.txt")
    with open(pattern_path, "w") as target:
        for c in range(cycles):
            word = sum(pattern[chain][c] << chain for chain in range(CHAINS))
            target.write(f"{word:02x}\n")
    if os.path.exists(response_path):
        os.remove(response_path)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    binary = os.path.join(work, "scan_shift.vvp")
    sources = [os.path.join(ROOT, "tb/scan_shift_tb.sv")] + cell_library(cells_dir, work) \
        + sram_models(netlist, srams_dir) + [netlist_path]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary] + sources
    log_path = os.path.join(work, "iverilog.log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {log_path}")
    print(f"scan shift: compiled in {time.time() - start:.0f} s")

    start = time.time()
    log_path = os.path.join(work, "vvp.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["vvp", "-n", binary, f"+cycles={cycles}", f"+pattern={pattern_path}",
                                 f"+response={response_path}"], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"vvp failed, see {log_path}")
    print(f"scan shift: {cycles} cycles simulated in {time.time() - start:.0f} s")

    with open(response_path) as source:
        lines = [line.strip() for line in source if line.strip()]
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise CheckError(f"{response_path} has {len(lines)} lines of {cycles}, or a malformed line")
    return pattern, [[line[CHAINS - 1 - chain] for line in lines] for chain in range(CHAINS)]


def shift_length(pattern, response, inversion):
    cycles = len(pattern)
    matches = []
    for lag in range(1, cycles - EXTRA_CYCLES // 2 + 1):
        if all(response[c] == str(pattern[c - lag] ^ inversion) for c in range(lag, cycles)):
            matches.append(lag)
    return matches


def compare(chains, pattern, response):
    failures = []
    for chain, data in enumerate(chains):
        length = len(data["flops"])
        matches = shift_length(pattern[chain], response[chain], data["inversion"])
        window = range(length, len(pattern[chain]))
        wrong = [c for c in window if response[chain][c] != str(pattern[chain][c - length] ^ data["inversion"])]
        unknown = sum(1 for c in window if response[chain][c] not in "01")
        if matches == [length]:
            print(f"scan chain {chain}: {length} flops traced, {length} shifted, "
                  f"{len(window)} bits compared")
            continue
        simulated = ", ".join(str(m) for m in matches) if matches else "none"
        text = (f"scan chain {chain}: {length} flops traced, shift length found {simulated}, "
                f"{len(wrong)} of {len(window)} bits wrong at the traced length")
        if wrong:
            text += f", first at cycle {wrong[0]}, {unknown} unknown"
        print(text)
        failures.append(chain)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, DEFAULT_NETLIST))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan_sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()
    arguments.netlist = os.path.abspath(arguments.netlist)
    arguments.work = os.path.abspath(arguments.work)

    start = time.time()
    try:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"netlist not found: {arguments.netlist}")
        os.makedirs(arguments.work, exist_ok=True)
        cells_dir, srams_dir = pdk_paths()
        models = read_models(os.path.join(cells_dir, "sg13g2_stdcell.v"))
        for name in sorted(os.listdir(srams_dir)):
            if re.fullmatch(r"RM_IHPSG13_\w+\.v", name) and "behavioral" not in name:
                models.update(read_models(os.path.join(srams_dir, name)))

        netlist = Netlist(arguments.netlist, models)
        netlist.connect()
        for port in ("scan_in", "scan_out", "scan_enable", "test_mode", "clk", "clk_reg"):
            if port not in netlist.ports:
                raise CheckError(f"the netlist has no port {port}")
        chains, owner = trace_chains(netlist)
        check_coverage(netlist, chains, owner)
        lengths = [len(c["flops"]) for c in chains]
        print(f"scan shift: {arguments.netlist}, {len(netlist.instances)} cells, "
              f"{len(owner)} scan flops on {CHAINS} chains, traced in {time.time() - start:.0f} s")
        print("scan chain lengths: " + " ".join(str(n) for n in lengths))
        for chain, data in enumerate(chains):
            if data["inversion"]:
                print(f"scan chain {chain} inverts between scan_in and scan_out")
        if arguments.trace_only:
            print("SCAN SHIFT TRACE PASS")
            return 0

        pattern, response = simulate(arguments.netlist, netlist, chains, arguments.work, arguments.seed,
                                     srams_dir, cells_dir)
        failures = compare(chains, pattern, response)
        if failures:
            raise CheckError(f"failing chains: {' '.join(str(c) for c in failures)}")
    except CheckError as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    print(f"SCAN SHIFT PASS in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
