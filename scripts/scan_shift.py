#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

# chains 0 to 6 hold the clk registers and chain 7 the cfg_clk registers
CHAIN_CLOCKS = ["clk"] * 7 + ["cfg_clk"]
MARGIN = 16

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=#]|\S")


class ScanError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


# cell models
def read_models(paths):
    cells = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);")
    for path in paths:
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.S)
            directions = {}
            for kind, _, names in declaration.findall(body):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            inputs = [pin for pin, kind in directions.items() if kind == "input"]
            outputs = [pin for pin, kind in directions.items() if kind == "output"]
            gates = re.findall(r"\b(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", body)
            primitives = re.findall(r"^\s*(\w+)\s*\(", body, re.M)
            if "SCD" in directions and "SCE" in directions and "Q" in directions:
                kind = "scan_flop"
            elif any(primitive.startswith("ihp_dff") for primitive in primitives):
                kind = "flop"
            elif "GCLK" in directions and "CLK" in directions:
                kind = "clock_gate"
            elif len(inputs) == 1 and len(outputs) == 1 and len(primitives) == 1 and len(gates) == 1 \
                    and gates[0][1:] == (outputs[0], inputs[0]):
                kind = "buffer" if gates[0][0] == "buf" else "inverter"
            else:
                kind = "logic"
            cells[name] = {"directions": directions, "kind": kind, "inputs": inputs, "outputs": outputs}
    return cells


# gate-level netlist
class Netlist:
    def __init__(self, path):
        self.tokens = TOKEN.findall(strip_comments(path.read_text()))
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            raise ScanError("netlist ends early")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ScanError(f"netlist: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def parse(self):
        self.take("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise ScanError(f"netlist: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.identifier(self.take())
            if width:
                self.widths[name] = width
            if kind != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = kind
            if self.take() == ";":
                break

    def identifier(self, token):
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            raise ScanError(f"netlist: unexpected '{token}' at token {self.position}")
        return token

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take()
            bits = self.expression()
            while self.take() == ",":
                bits += self.expression()
            return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            self.take()
            digits = token.split("'")[1][1:].replace("_", "").lower()
            size = int(token.split("'")[0])
            return [f"1'b{digit}" for digit in digits.rjust(size, "0")[-size:]]
        name = self.identifier(self.take())
        if self.peek() != "[":
            return self.bits(name)
        self.take()
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def instance(self):
        cell = self.identifier(self.take())
        name = self.identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


# connectivity
class Design:
    def __init__(self, netlist, cells):
        self.parent = {}
        for left, right in netlist.assigns:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right

        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_bits = defaultdict(list)
        for bit, kind in netlist.ports.items():
            net = self.find(bit)
            if kind == "input":
                self.driver[net] = ("port", bit)
            else:
                self.port_bits[net].append(bit)

        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if missing:
            raise ScanError(f"no model for {', '.join(missing)}")
        for name, (cell, pins) in netlist.instances.items():
            model = cells[cell]
            nets = {}
            for pin, bits in pins.items():
                if pin not in model["directions"]:
                    raise ScanError(f"{name}: {cell} has no pin {pin}")
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                nets[pin] = net
                if model["directions"][pin] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.instances[name] = (model["kind"], nets, model)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def kind(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def source(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, net
            name, pin = driver
            if name == "port":
                return pin, None
            kind, nets, model = self.instances[name]
            if kind in ("buffer", "inverter"):
                net = nets.get(model["inputs"][0])
            elif kind == "clock_gate" and pin == "GCLK":
                net = nets.get("CLK")
            else:
                return None, name
            if net is None:
                return None, name
        return None, net

    def clock_port(self, flop):
        port, stop = self.source(self.pin(flop, "CLK"))
        return port if port else f"? ({stop})"

    # the next scan flop and the scan outputs reached from a net, through buffers and inverters
    def scan_loads(self, net):
        flops, ports = [], []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            net, parity = queue.popleft()
            ports.extend((bit, parity) for bit in self.port_bits.get(net, []) if bit.startswith("scan_out["))
            for name, pin in self.loads.get(net, []):
                kind, nets, model = self.instances[name]
                if kind == "scan_flop" and pin == "SCD":
                    flops.append((name, parity))
                elif kind in ("buffer", "inverter"):
                    output = nets.get(model["outputs"][0])
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ (kind == "inverter")))
        return flops, ports


def trace(design, chain, stitched):
    flops = []
    parity = 0
    net = design.find(f"scan_in[{chain}]")
    while True:
        successors, ports = design.scan_loads(net)
        where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
        if len(successors) > 1:
            raise ScanError(f"forks {where} to {successors[0][0]} and {successors[1][0]}")
        if successors and ports:
            raise ScanError(f"reaches {ports[0][0]} {where} and goes on")
        if not successors:
            wanted = [bit_parity for bit_parity in ports if bit_parity[0] == f"scan_out[{chain}]"]
            if wanted:
                return flops, parity ^ wanted[0][1]
            if ports:
                raise ScanError(f"ends on {ports[0][0]} {where} ({len(flops)} flops)")
            raise ScanError(f"stops {where} ({len(flops)} flops)")
        flop, inversion = successors[0]
        if flop in stitched:
            raise ScanError(f"meets {flop} of chain {stitched[flop]} again after {len(flops)} flops")
        stitched[flop] = chain
        flops.append(flop)
        parity ^= inversion
        net = design.pin(flop, "Q")
        if net is None:
            raise ScanError(f"{flop} has no Q net")


# a chain that ends on a flop sampling the other clock ends on a synchronizer's first stage
def first_stage_source(design, flop):
    net = design.pin(flop, "D")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        name = driver[0]
        kind, nets, model = design.instances[name]
        if kind in ("buffer", "inverter"):
            net = nets.get(model["inputs"][0])
            continue
        if kind in ("flop", "scan_flop") and design.clock_port(name) != design.clock_port(flop):
            return name
        return None
    return None


# instance names from the first column of the spare list
def spare_names(path):
    if not path.is_file():
        raise ScanError(f"missing {path}")
    names = set()
    for number, line in enumerate(path.read_text().splitlines()):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ScanError(f"{path} line {number + 1} unparsed: {line}")
        names.add(fields[0])
    if not names:
        raise ScanError(f"{path} lists no spare cells")
    return names


# half a 0011 run, half random bits of the chain's own
def make_patterns(chains, length, seed):
    sequences = []
    for chain in range(chains):
        generator = random.Random(seed * 1000 + chain)
        steady = ("0011" * (length // 8 + 2))[chain % 4:][:length // 2]
        scattered = "".join(generator.choice("01") for _ in range(length - len(steady)))
        sequences.append(steady + scattered)
    return sequences


def measure(response, expected):
    for delay in range(len(response) - len(expected) + 1):
        if response[delay:delay + len(expected)] == expected:
            return delay
    return None


def mismatch(response, expected, delay):
    errors = [cycle for cycle in range(len(expected)) if response[delay + cycle] != expected[cycle]]
    return f"{len(errors)} of {len(expected)} bits wrong at a shift of {delay}, first at cycle {delay + errors[0]}" \
        f" (got {response[delay + errors[0]]}, expected {expected[errors[0]]})"


def run(command, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s, log in {log}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise ScanError(f"{command[0]} exited with {result.returncode}, log in {log}\n{tail}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a gate-level netlist.")
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST", "build/dfe/6_final.v"))
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--spares", help="list of spare instances, whose flops with a tied clock pin are on no chain")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    netlist_path = Path(arguments.netlist)
    work = Path(arguments.work) / netlist_path.stem
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cell_model = pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    primitives = pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
    sram_model = pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    sram_core = pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    testbench = root / "tb" / "scan_shift_tb.sv"
    for path in (netlist_path, cell_model, primitives, sram_model, sram_core, testbench):
        if not path.is_file():
            raise ScanError(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ScanError(f"missing {tool}")

    # Icarus 12 leaves the kit's flops unknown, because it does not drive the delayed
    # signals of their timing checks
    version = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    major = re.search(r"version (\d+)", version)
    if major is None or int(major.group(1)) < 13:
        raise ScanError(f"Icarus Verilog 13 or later is needed, {shutil.which('iverilog')} is {version.splitlines()[0]}")
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # chains from the netlist
    cells = read_models([cell_model, sram_model])
    netlist = Netlist(netlist_path)
    design = Design(netlist, cells)
    chains = len([bit for bit in netlist.ports if bit.startswith("scan_in[")])
    outputs = len([bit for bit in netlist.ports if bit.startswith("scan_out[")])
    if chains != len(CHAIN_CLOCKS) or outputs != len(CHAIN_CLOCKS):
        raise ScanError(f"{chains} scan_in and {outputs} scan_out bits, where {len(CHAIN_CLOCKS)} chains are specified")

    stitched = {}
    traced = []
    for chain in range(chains):
        try:
            flops, parity = trace(design, chain, stitched)
        except ScanError as error:
            traced.append((None, 0, f"trace {error}"))
            continue
        clocks = sorted({design.clock_port(flop) for flop in flops})
        problem = None
        if not flops:
            problem = f"trace finds no flop between scan_in[{chain}] and scan_out[{chain}]"
        elif clocks != [CHAIN_CLOCKS[chain]]:
            problem = f"clocked by {', '.join(clocks)}, not {CHAIN_CLOCKS[chain]}"
        traced.append((flops, parity, problem))
    scan_flops = [name for name in design.instances if design.kind(name) == "scan_flop"]
    plain_flops = [name for name in design.instances if design.kind(name) == "flop"]
    unstitched = [name for name in scan_flops if name not in stitched]

    # listed spare flops whose clock pin is on a tie cell stay off the chains
    spares = set()
    if arguments.spares:
        listed = spare_names(Path(arguments.spares))
        missing = sorted(name for name in listed if name not in design.instances)
        if missing:
            raise ScanError(f"{len(missing)} listed spare cells are not in the netlist, such as {missing[0]}")
        for name in unstitched:
            driver = design.driver.get(design.pin(name, "CLK"))
            if name in listed and driver and driver[0] != "port" and netlist.instances[driver[0]][0].startswith("sg13g2_tie"):
                spares.add(name)
        unstitched = [name for name in unstitched if name not in spares]
        scan_flops = [name for name in scan_flops if name not in spares]
    traced_seconds = time.monotonic() - started

    # stimulus longer than the longest chain, then a flush as long again
    longest = max([len(flops) for flops, _, _ in traced if flops] + [len(scan_flops) // chains])
    length = (longest + MARGIN + 7) // 8 * 8
    sequences = make_patterns(chains, length, arguments.seed)
    cycles = 2 * length
    pattern_file = work / "scan_in.txt"
    response_file = work / "scan_out.txt"
    with pattern_file.open("w") as stream:
        for cycle in range(cycles):
            bits = [sequences[chain][cycle] if cycle < length else "0" for chain in reversed(range(chains))]
            stream.write("".join(bits) + "\n")
    if response_file.exists():
        response_file.unlink()

    # kit models with a 1 ns clock-to-output, so that no flop sees its neighbor's new value
    # through a zero-delay clock tree
    models = work / "sg13g2_stdcell_shift.v"
    text, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N)\s*,", r"\1buf #1 (\2,", cell_model.read_text(), flags=re.M)
    if count == 0:
        raise ScanError(f"no flop outputs found in {cell_model}")
    models.write_text(text)

    # compile and shift
    simulation = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(simulation),
         str(testbench), str(netlist_path), str(models), str(primitives), str(sram_model), str(sram_core)],
        arguments.timeout, work / "compile.log")
    compiled_seconds = time.monotonic() - started
    log = run(["vvp", "-n", str(simulation), f"+patterns={pattern_file}", f"+responses={response_file}"],
              arguments.timeout, work / "simulation.log")
    simulated_seconds = time.monotonic() - started
    if f"scan shift: {cycles} cycles" not in log:
        raise ScanError(f"the simulation stopped before {cycles} cycles, log in {work / 'simulation.log'}")

    lines = response_file.read_text().split()
    if len(lines) != cycles:
        raise ScanError(f"{response_file} has {len(lines)} of {cycles} lines")
    for number, line in enumerate(lines):
        if not re.fullmatch(r"[01xzXZ]{%d}" % chains, line):
            raise ScanError(f"{response_file} line {number + 1} unparsed: {line}")

    # one line per chain
    print(f"scan shift: {netlist_path}, {chains} chains, {cycles} cycles at 25 MHz, "
          f"trace {traced_seconds:.0f} s, compile {compiled_seconds - traced_seconds:.0f} s, "
          f"simulation {simulated_seconds - compiled_seconds:.0f} s")
    failures = 0
    for chain, (flops, parity, problem) in enumerate(traced):
        response = "".join(line[chains - 1 - chain] for line in lines).lower()
        expected = sequences[chain]
        if parity:
            expected = expected.translate(str.maketrans("01", "10"))
        delay = measure(response, expected)
        count = str(len(flops)) if flops is not None else "-"
        shifted = str(delay) if delay is not None else "-"
        if problem is None and delay != len(flops):
            target = len(flops) if delay is None else delay
            problem = f"expected a shift of {len(flops)}: " + (mismatch(response, expected, target)
                                                                  if delay is None else f"pattern returned after {delay}")
        elif problem is not None and delay is None:
            problem += ", and the pattern never comes out"
        verdict = "PASS" if problem is None else "FAIL"
        failures += problem is not None
        detail = f"  {problem}" if problem else ""
        print(f"chain {chain}  {CHAIN_CLOCKS[chain]:<8} flops {count:>5}  shift {shifted:>5}  {verdict}{detail}")

    for chain, (flops, _, _) in enumerate(traced):
        if flops:
            source = first_stage_source(design, flops[-1])
            if source:
                print(f"note: chain {chain} ends on {flops[-1]}, the first stage of a synchronizer from {source}")

    coverage = not unstitched and not plain_flops
    failures += not coverage
    print(f"flops: {len(scan_flops) - len(unstitched)} of {len(scan_flops)} scan flops on chains, "
          f"{len(plain_flops)} without scan, {len(spares)} spare flops with a tied clock left out  "
          f"{'PASS' if coverage else 'FAIL'}")
    for name in (unstitched + plain_flops)[:5]:
        print(f"  not on a chain: {name}")

    print(f"scan shift {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"scan shift: {error}")
        print("scan shift FAIL")
        sys.exit(1)
