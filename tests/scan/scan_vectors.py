#!/usr/bin/env python3
import argparse
import random
import re
import sys

PATTERN_BITS = 64
SRAM_ENABLE_PINS = ("ce_in", "we_in", "ren_in", "wen_in")
CLOCK_PORTS = ("clk", "axil_clk")
RESET_PORTS = ("rst_n", "axil_rst_n")
TEST_PORTS = ("test_mode", "scan_en")


class ScanError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def reference(*names):
    return "".join(name + (" ." if name.startswith("\\") else ".") for name in names[:-1]) + names[-1]


def split_top_level(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def read_models(paths):
    outputs = {}
    inputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            outputs[name] = set()
            inputs[name] = set()
            for direction, names in re.findall(r"\b(input|output)\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b)", body):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", names)
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    (outputs if direction == "output" else inputs)[name].add(port)
    return outputs, inputs


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}
        for statement in self.statements(text):
            self.read_statement(statement)
        if self.module is None:
            raise ScanError(f"{path}: no module")

    @staticmethod
    def statements(text):
        # a semicolon inside an escaped name ends no statement
        start = 0
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield text[start:index].strip()
                start = index + 1
            index += 1
        rest = text[start:].strip()
        if rest:
            yield rest

    def declare(self, kind, body):
        match = re.fullmatch(r"(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", body, re.S)
        if not match:
            raise ScanError(f"{self.path}: cannot read declaration '{kind} {body}'")
        msb, lsb, names = match.groups()
        for name in split_top_level(names):
            name = plain(name)
            self.widths[name] = (int(msb), int(lsb)) if msb is not None else None
            if kind in ("input", "output"):
                self.ports[name] = kind

    def read_statement(self, statement):
        if not statement or statement == "endmodule":
            return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            self.module = re.match(r"module\s+(\S+)", statement).group(1)
            return
        if keyword == "endmodule":
            statement = statement[len("endmodule"):].strip()
            if statement:
                self.read_statement(statement)
            return
        if keyword in ("input", "output", "wire", "inout"):
            if keyword == "inout":
                raise ScanError(f"{self.path}: inout port in '{statement[:80]}'")
            self.declare(keyword, words[1])
            return
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise ScanError(f"{self.path}: cannot read '{statement[:80]}'")
            left = self.bits(match.group(1))
            right = self.bits(match.group(2))
            if len(left) != len(right):
                raise ScanError(f"{self.path}: widths differ in '{statement[:80]}'")
            for target, source in zip(left, right):
                self.assigns[target] = source
            return
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise ScanError(f"{self.path}: cannot read '{statement[:80]}'")
        cell, raw_name, connections = match.groups()
        pin_pattern = r"\s*\.(\w+)\s*\(([^()]*)\)\s*,?"
        pins = {pin: net.strip() for pin, net in re.findall(pin_pattern, connections)}
        rest = re.sub(pin_pattern, "", connections)
        if rest.strip():
            raise ScanError(f"{self.path}: cannot read the pins of {raw_name}: '{rest.strip()[:80]}'")
        self.instances[plain(raw_name)] = {"cell": cell, "raw": raw_name.strip(), "pins": pins}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise ScanError(f"{self.path}: cannot read '{expression[:80]}'")
            result = []
            for part in split_top_level(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.fullmatch(r"\d*'[bB][01xXzZ]+", expression):
            return ["'" + bit for bit in expression.split("'")[1][1:]]
        name = plain(expression)
        select = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if select and select.group(1) in self.widths and self.widths[select.group(1)] is not None:
            return [name]
        width = self.widths.get(name)
        if width is not None:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def pin_bits(self, instance, pin):
        expression = self.instances[instance]["pins"].get(pin)
        return self.bits(expression) if expression is not None else []


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            raise ScanError(f"{path}:{number}: cannot read '{line.rstrip()}'")
        chains.setdefault(int(words[0]), []).append(plain(words[1]))
    return chains


def port_bit(netlist, port, index):
    width = netlist.widths.get(port)
    if width is None:
        if index != 0:
            raise ScanError(f"{netlist.path}: port {port} has one bit")
        return port
    return f"{port}[{index}]"


class Tracer:
    def __init__(self, netlist, outputs, blocks):
        self.netlist = netlist
        self.outputs = outputs
        self.blocks = blocks
        self.drivers = {}
        for name, instance in netlist.instances.items():
            cell = instance["cell"]
            if cell not in outputs:
                raise ScanError(f"{netlist.path}: no model of cell {cell} ({name})")
            for pin in outputs[cell]:
                for index, bit in enumerate(reversed(netlist.pin_bits(name, pin))):
                    self.drivers.setdefault(bit, []).append((name, pin, index))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) > 1:
            raise ScanError(f"net {net} has {len(found)} drivers")
        return found[0] if found else None

    def input_net(self, name, pin):
        bits = self.netlist.pin_bits(name, pin)
        if len(bits) != 1:
            raise ScanError(f"pin {pin} of {name} is not connected")
        return bits[0]

    # walk from the chain's output port back to its input port
    def trace(self, chain):
        start = port_bit(self.netlist, "scan_in", chain)
        net = port_bit(self.netlist, "scan_out", chain)
        steps = []
        inversions = 0
        for _ in range(10 * len(self.netlist.instances) + 10):
            if net == start:
                steps.reverse()
                return steps, inversions
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            found = self.driver(net)
            if found is None:
                raise ScanError(f"chain {chain}: net {net} has no driver")
            name, pin, index = found
            cell = self.netlist.instances[name]["cell"]
            if cell in self.blocks and pin == "scan_out":
                steps.append(("block", name, index))
                net = self.netlist.pin_bits(name, "scan_in")[-1 - index]
            elif re.match(r"SDF[HL]x\d", cell) and pin == "QN":
                steps.append(("flop", name))
                inversions += 1
                net = self.input_net(name, "SI")
            elif re.match(r"DLLx\d|DHLx\d", cell) and pin == "Q":
                steps.append(("latch", name))
                net = self.input_net(name, "D")
            elif re.match(r"(BUFx|HB\dx)", cell) and pin == "Y":
                net = self.input_net(name, "A")
            elif re.match(r"INVx", cell) and pin == "Y":
                inversions += 1
                net = self.input_net(name, "A")
            elif re.match(r"TIE(LO|HI)x", cell):
                raise ScanError(f"chain {chain}: the chain starts at tie cell {name}, not at {start} "
                                f"({len(steps)} elements from scan_out)")
            else:
                raise ScanError(f"chain {chain}: path passes through pin {pin} of {cell} {name}")
        raise ScanError(f"chain {chain}: path from scan_out does not reach scan_in")


def describe(path, chain_list, models, blocks):
    outputs, inputs = models
    netlist = Netlist(path)
    listed = read_chain_list(chain_list)
    tracer = Tracer(netlist, outputs, blocks)
    width = netlist.widths.get("scan_in")
    count = 1 if width is None else abs(width[0] - width[1]) + 1
    if set(listed) - set(range(count)):
        raise ScanError(f"{chain_list}: chains {sorted(set(listed) - set(range(count)))} have no port")

    traces = {}
    errors = []
    for chain in range(count):
        try:
            traces[chain] = tracer.trace(chain)
        except ScanError as error:
            errors.append(f"{path}: {error}")
    if errors:
        raise ScanError("\n".join(errors))

    chains = []
    for chain in range(count):
        steps, inversions = traces[chain]
        own = [step[1] for step in steps if step[0] != "block"]
        expected = listed.get(chain, [])
        if own != expected:
            position = next((i for i, (a, b) in enumerate(zip(own, expected)) if a != b), min(len(own), len(expected)))
            netlist_name = own[position] if position < len(own) else "(end)"
            list_name = expected[position] if position < len(expected) else "(end)"
            raise ScanError(f"{path}: chain {chain}: the chain list differs from the netlist at position {position}: "
                            f"netlist {netlist_name}, list {list_name} ({len(own)} against {len(expected)} elements)")
        flops = sum(1 for step in steps if step[0] == "flop")
        latches = sum(1 for step in steps if step[0] == "latch")
        polarity = inversions % 2
        through = []
        for step in steps:
            if step[0] == "block":
                block = blocks[netlist.instances[step[1]]["cell"]]["chains"][step[2]]
                flops += block["flops"]
                latches += block["latches"]
                polarity ^= block["polarity"]
                through.append(f"{step[1]}:{step[2]}")
        chains.append({"chain": chain, "flops": flops, "latches": latches, "polarity": polarity,
                       "own": sum(1 for step in steps if step[0] == "flop"), "through": through})

    enables = []
    for name, instance in sorted(netlist.instances.items()):
        cell = instance["cell"]
        if cell in blocks:
            for path_in_block in blocks[cell]["enables"]:
                enables.append(reference(instance["raw"], path_in_block))
            continue
        for pin in SRAM_ENABLE_PINS:
            if pin in inputs.get(cell, set()):
                if not netlist.pin_bits(name, pin):
                    raise ScanError(f"{path}: pin {pin} of {name} is not connected")
                enables.append(reference(instance["raw"], pin))
    return {"netlist": netlist, "chains": chains, "enables": enables}


def stream(chain, flops, polarity, cycles):
    draw = random.Random(7919 * (chain + 1))
    pattern = [1] + [draw.getrandbits(1) for _ in range(PATTERN_BITS - 1)]
    stimulus = [0] * flops + pattern + [0] * (cycles - flops - PATTERN_BITS)
    expected = ["x"] * flops + [str(bit ^ polarity) for bit in stimulus[:cycles - flops]]
    return stimulus, expected


def write_vectors(design, out):
    chains = design["chains"]
    count = len(chains)
    cycles = max(2 * chain["flops"] for chain in chains) + PATTERN_BITS
    stimulus = []
    expected = []
    for chain in chains:
        bits, outputs = stream(chain["chain"], chain["flops"], chain["polarity"], cycles)
        stimulus.append(bits)
        expected.append(outputs)

    # one line a cycle, chain 0 in the rightmost column
    with open(f"{out}/stimulus.mem", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(count))) + "\n")
    with open(f"{out}/expected.mem", "w") as file:
        for cycle in range(cycles):
            file.write("".join(expected[chain][cycle] for chain in reversed(range(count))) + "\n")

    netlist = design["netlist"]
    enables = design["enables"] or ["1'b0"]
    with open(f"{out}/scan_params.svh", "w") as file:
        file.write(f"localparam int CHAINS = {count};\n")
        file.write(f"localparam int CYCLES = {cycles};\n")
        file.write(f"localparam int ENABLES = {len(enables)};\n")
        file.write("localparam int LENGTHS [CHAINS] = '{" +
                   ", ".join(str(chain["flops"]) for chain in chains) + "};\n")

    connections = []
    for port, direction in netlist.ports.items():
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port in CLOCK_PORTS:
            value = "shift_clk"
        elif port in TEST_PORTS:
            value = "1'b1"
        elif port in RESET_PORTS:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    with open(f"{out}/scan_dut.svh", "w") as file:
        file.write(f"{netlist.module} dut (\n" + ",\n".join(connections) + "\n);\n\n")
        pins = [enable if enable.startswith("1'") else reference("dut", enable) for enable in enables]
        file.write("assign sram_enable = {\n" + ",\n".join(f"  {pin}" for pin in pins) + "\n};\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "CHAINS"), help="a block whose chains the level passes through")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        models = read_models(args.models)
        blocks = {}
        for module, path, chain_list in args.block:
            block = describe(path, chain_list, models, {})
            if block["netlist"].module != module:
                raise ScanError(f"{path} holds module {block['netlist'].module}, not {module}")
            blocks[module] = {"chains": block["chains"], "enables": block["enables"]}
            outputs, inputs = models
            outputs[module] = {port for port, kind in block["netlist"].ports.items() if kind == "output"}
            inputs[module] = {port for port, kind in block["netlist"].ports.items() if kind == "input"}
            for chain in block["chains"]:
                print(f"{module} chain {chain['chain']}: {chain['flops']} flops, {chain['latches']} lockup latches, "
                      f"{'inverting' if chain['polarity'] else 'not inverting'}")
        design = describe(args.netlist, args.chains, models, blocks)
        for chain in design["chains"]:
            through = f", through {len(chain['through'])} block chains" if chain["through"] else ""
            print(f"{design['netlist'].module} chain {chain['chain']}: {chain['flops']} flops "
                  f"({chain['own']} own{through}), {chain['latches']} lockup latches, "
                  f"{'inverting' if chain['polarity'] else 'not inverting'}")
        cycles = write_vectors(design, args.out)
        print(f"{len(design['enables'])} SRAM enable pins watched, {cycles} shift cycles")
    except (ScanError, OSError) as error:
        print(f"scan vectors: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
