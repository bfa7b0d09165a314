#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys

PATTERN_BITS = 64
SRAM_ENABLE_PINS = ("ce_in", "we_in", "ren_in", "wen_in")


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


# keyword and field count of every line of a chain file
FIELDS = {"design": 2, "netlist": 2, "shift_clock": 3, "set": 3, "gate": 4, "memory": 4, "unscanned": 4,
          "chain": 7, "flop": 6, "lockup": 4, "segment": 7, "end": 1}


def whole_number(word, where):
    if not word.isdigit():
        raise ScanError(f"{where}: '{word}' is not a whole number")
    return int(word)


def check_positions(number, chain, where):
    position = 0
    for words in chain["elements"]:
        if words[0] in ("flop", "segment"):
            if whole_number(words[1], where) != position:
                raise ScanError(f"{where}: chain {number}: {words[0]} {words[2]} stands at position {words[1]}, "
                                f"not {position}")
            position += 1 if words[0] == "flop" else whole_number(words[5], where)
    length = whole_number(chain["line"][4], chain["where"])
    if position != length:
        raise ScanError(f"{chain['where']}: chain {number} has length {length}, but its flops and segments "
                        f"make {position}")


def read_chain_file(path):
    spec = {"path": path, "design": None, "netlist": None, "clocks": {}, "settings": {}, "gates": {},
            "memories": set(), "unscanned": {}, "chains": {}}
    chain = None
    number = None
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{line_number}"
        keyword = words[0]
        if FIELDS.get(keyword) != len(words):
            raise ScanError(f"{where}: cannot read '{line.rstrip()}'")
        inside = keyword in ("flop", "lockup", "segment", "end")
        if inside and chain is None:
            raise ScanError(f"{where}: '{keyword}' outside a chain")
        if not inside and chain is not None:
            raise ScanError(f"{where}: chain {number} has no end")
        if keyword == "design":
            spec["design"] = words[1]
        elif keyword == "netlist":
            spec["netlist"] = words[1]
        elif keyword == "shift_clock":
            try:
                spec["clocks"][words[1]] = float(words[2])
            except ValueError:
                raise ScanError(f"{where}: '{words[2]}' is not a period") from None
        elif keyword == "set":
            if words[2] not in ("0", "1"):
                raise ScanError(f"{where}: port {words[1]} set to '{words[2]}'")
            spec["settings"][words[1]] = words[2]
        elif keyword == "gate":
            spec["gates"][words[1]] = words[2:]
        elif keyword == "memory":
            if words[3] != "0":
                raise ScanError(f"{where}: memory enable {words[1]} {words[2]} held at '{words[3]}'")
            spec["memories"].add((words[1], words[2]))
        elif keyword == "unscanned":
            spec["unscanned"][words[1]] = words[2:]
        elif keyword == "chain":
            number = whole_number(words[1], where)
            if number in spec["chains"]:
                raise ScanError(f"{where}: chain {number} given twice")
            chain = {"line": words, "elements": [], "where": where}
            spec["chains"][number] = chain
        elif keyword == "end":
            check_positions(number, chain, where)
            chain = None
        else:
            chain["elements"].append(words)
    if chain is not None:
        raise ScanError(f"{path}: chain {number} has no end")
    if spec["design"] is None:
        raise ScanError(f"{path}: no design line")
    return spec


def port_bit(netlist, port, index):
    width = netlist.widths.get(port)
    if width is None:
        if index != 0:
            raise ScanError(f"{netlist.path}: port {port} has one bit")
        return port
    return f"{port}[{index}]"


def input_bits(netlist):
    bits = set()
    for port, direction in netlist.ports.items():
        if direction == "input":
            bits.update(netlist.bits(port))
    return bits


class Tracer:
    def __init__(self, netlist, outputs, blocks):
        self.netlist = netlist
        self.blocks = blocks
        self.inputs = input_bits(netlist)
        self.drivers = {}
        self.clocks = {}
        for name, instance in netlist.instances.items():
            cell = instance["cell"]
            if cell not in outputs:
                raise ScanError(f"{netlist.path}: no model of cell {cell} ({name})")
            for pin in outputs[cell]:
                for index, bit in enumerate(reversed(netlist.pin_bits(name, pin))):
                    self.drivers.setdefault(bit, []).append((name, pin, index))

    def cell(self, name):
        return self.netlist.instances[name]["cell"]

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

    # through buffers and inverters to a port, a cell or nothing, counting the inverters
    def source(self, net):
        inversions = 0
        for _ in range(len(self.netlist.instances) + 10):
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net in self.inputs:
                return "port", net, inversions
            found = self.driver(net)
            if found is None:
                return "none", net, inversions
            name, pin, _ = found
            cell = self.cell(name)
            if re.match(r"(BUF|HB)", cell):
                net = self.input_net(name, "A")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = self.input_net(name, "A")
            else:
                return "cell", name, inversions
        raise ScanError(f"net {net} runs in a loop")

    # clock port and the clock gates above a clock pin, nearest gate first
    def clock_of_net(self, net, owner):
        if net not in self.clocks:
            kind, source, inversions = self.source(net)
            if inversions % 2:
                raise ScanError(f"the clock of {owner} is inverted")
            if kind == "port":
                self.clocks[net] = (source, [])
            elif kind == "cell" and self.cell(source).startswith("ICG"):
                port, gates = self.clock_of_net(self.input_net(source, "CLK"), source)
                self.clocks[net] = (port, [source] + gates)
            else:
                raise ScanError(f"the clock of {owner} comes from {kind} {source}")
        return self.clocks[net]

    def clock_fields(self, name):
        port, gates = self.clock_of_net(self.input_net(name, "CLK"), name)
        return [port, gates[0] if gates else "-"]

    # walk from the chain's output port back to its input port
    def trace(self, chain):
        start = port_bit(self.netlist, "scan_in", chain)
        net = port_bit(self.netlist, "scan_out", chain)
        steps = []
        inversions = 0
        for _ in range(10 * len(self.netlist.instances) + 10):
            if net == start:
                steps.reverse()
                return steps, inversions % 2
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            found = self.driver(net)
            if found is None:
                raise ScanError(f"chain {chain}: net {net} has no driver")
            name, pin, index = found
            cell = self.cell(name)
            if cell in self.blocks and pin == "scan_out":
                if index not in self.blocks[cell]["chains"]:
                    raise ScanError(f"chain {chain}: {cell} has no chain {index} in its chain file")
                steps.append(("segment", name, inversions, index))
                inversions += int(self.blocks[cell]["chains"][index]["line"][5])
                net = self.netlist.pin_bits(name, "scan_in")[-1 - index]
            elif re.match(r"SDF[HL]x\d", cell) and pin == "QN":
                steps.append(("flop", name, inversions, None))
                inversions += 1
                net = self.input_net(name, "SI")
            elif re.match(r"DLLx\d|DHLx\d", cell) and pin == "Q":
                steps.append(("lockup", name, inversions, None))
                net = self.input_net(name, "D")
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = self.input_net(name, "A")
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inversions += 1
                net = self.input_net(name, "A")
            elif re.match(r"TIE(LO|HI)x", cell):
                raise ScanError(f"chain {chain}: the chain starts at tie cell {name}, not at {start} "
                                f"({len(steps)} elements from scan_out)")
            else:
                raise ScanError(f"chain {chain}: path passes through pin {pin} of {cell} {name}")
        raise ScanError(f"chain {chain}: path from scan_out does not reach scan_in")

    # the chain as the chain file should give it
    def chain_lines(self, chain):
        steps, total = self.trace(chain)
        lines = []
        position = 0
        clocks = []
        for kind, name, after, index in steps:
            if kind == "flop":
                clock = self.clock_fields(name)
                lines.append(["flop", str(position), name, str((total + after + 1) % 2)] + clock)
                position += 1
                added = [clock[0]]
            elif kind == "lockup":
                lines.append(["lockup", name] + self.clock_fields(name))
                added = []
            else:
                module = self.cell(name)
                _, _, _, _, length, inversion, block_clocks = self.blocks[module]["chains"][index]["line"]
                lines.append(["segment", str(position), name, module, str(index), length,
                              str((total + after + int(inversion)) % 2)])
                position += int(length)
                added = block_clocks.split(",")
            clocks += [clock for clock in added if clock not in clocks]
        header = ["chain", str(chain), port_bit(self.netlist, "scan_in", chain),
                  port_bit(self.netlist, "scan_out", chain), str(position), str(total), ",".join(clocks)]
        return header, lines


def compare_sets(path, what, netlist_side, file_side):
    for name in sorted(set(netlist_side) | set(file_side)):
        if name not in file_side:
            raise ScanError(f"{path}: {what} {name} is in the netlist but not in the chain file")
        if name not in netlist_side:
            raise ScanError(f"{path}: {what} {name} is in the chain file but not in the netlist")
        if netlist_side[name] != file_side[name]:
            raise ScanError(f"{path}: {what} {name} has {' '.join(netlist_side[name])} in the netlist, "
                            f"but {' '.join(file_side[name])} in the chain file")


def describe(path, chain_file, models, blocks):
    outputs, inputs = models
    netlist = Netlist(path)
    spec = read_chain_file(chain_file)
    if spec["design"] != netlist.module:
        raise ScanError(f"{chain_file} is written for {spec['design']}, not for {netlist.module}")
    tracer = Tracer(netlist, outputs, blocks)
    width = netlist.widths.get("scan_in")
    count = 1 if width is None else abs(width[0] - width[1]) + 1
    extra = sorted(set(spec["chains"]) - set(range(count)))
    if extra:
        raise ScanError(f"{chain_file}: chains {extra} have no port")

    lines = {}
    errors = []
    for chain in range(count):
        try:
            lines[chain] = tracer.chain_lines(chain)
        except ScanError as error:
            errors.append(f"{path}: {error}")
    if errors:
        raise ScanError("\n".join(errors))

    # each chain against the file, and every flop with its place and inversion
    chains = []
    peeks = []
    on_chain = set()
    for chain in range(count):
        header, elements = lines[chain]
        if chain not in spec["chains"]:
            raise ScanError(f"{chain_file}: chain {chain} of the netlist is missing")
        listed = spec["chains"][chain]
        for index in range(max(len(elements), len(listed["elements"]))):
            mine = elements[index] if index < len(elements) else ["(end)"]
            theirs = listed["elements"][index] if index < len(listed["elements"]) else ["(end)"]
            if mine != theirs:
                raise ScanError(f"{chain_file}: chain {chain}: the chain file differs from the netlist at element "
                                f"{index}: netlist '{' '.join(mine)}', file '{' '.join(theirs)}'")
        if header != listed["line"]:
            raise ScanError(f"{chain_file}: chain {chain}: the chain file gives '{' '.join(listed['line'])}', "
                            f"the netlist '{' '.join(header)}'")
        on_chain.update(element[2] if element[0] == "flop" else element[1]
                        for element in elements if element[0] != "segment")
        for element in elements:
            if element[0] == "flop":
                peeks.append((chain, int(element[1]), [netlist.instances[element[2]]["raw"]], int(element[3])))
            elif element[0] == "segment":
                _, offset, name, module, index, _, inversion = element
                for position, path_in_block, block_inversion in blocks[module]["peeks"][int(index)]:
                    peeks.append((chain, int(offset) + position, [netlist.instances[name]["raw"]] + path_in_block,
                                  int(inversion) ^ block_inversion))
        chains.append({"chain": chain, "flops": int(header[4]), "polarity": int(header[5]),
                       "own": sum(1 for element in elements if element[0] == "flop"),
                       "latches": sum(1 for element in elements if element[0] == "lockup"),
                       "segments": sum(1 for element in elements if element[0] == "segment")})

    # clock gates, flops off the chains, memory enables
    gates = {}
    unscanned = {}
    enables = []
    memories = set()
    for name, instance in sorted(netlist.instances.items()):
        cell = instance["cell"]
        if cell.startswith("ICG"):
            port, above = tracer.clock_of_net(tracer.input_net(name, "CLK"), name)
            kind, source, inversions = tracer.source(tracer.input_net(name, "SE"))
            enable = source if kind == "port" and inversions % 2 == 0 else f"{kind} {source}"
            gates[name] = [above[0] if above else port, enable]
        elif re.match(r"(DFF|SDF|DLL|DHL)", cell) and name not in on_chain:
            unscanned[name] = tracer.clock_fields(name)
        elif cell in blocks:
            for path_in_block in blocks[cell]["enables"]:
                enables.append(reference(instance["raw"], path_in_block))
        else:
            for pin in SRAM_ENABLE_PINS:
                if pin in inputs.get(cell, set()):
                    if not netlist.pin_bits(name, pin):
                        raise ScanError(f"{path}: pin {pin} of {name} is not connected")
                    enables.append(reference(instance["raw"], pin))
                    memories.add((name, pin))
    compare_sets(chain_file, "clock gate", gates, spec["gates"])
    compare_sets(chain_file, "flop off the chains", unscanned, spec["unscanned"])
    for name, pin in sorted(memories ^ spec["memories"]):
        side = "netlist" if (name, pin) in memories else "chain file"
        raise ScanError(f"{chain_file}: memory enable {name} {pin} is only in the {side}")

    for port in list(spec["settings"]) + list(spec["clocks"]):
        if netlist.ports.get(port) != "input":
            raise ScanError(f"{chain_file}: {port} is not an input of {netlist.module}")
    digest = hashlib.md5(open(path, "rb").read()).hexdigest()
    if spec["netlist"] != digest:
        raise ScanError(f"{chain_file} is written for the netlist of md5 {spec['netlist']}, not for {path} ({digest})")
    return {"netlist": netlist, "spec": spec, "chains": chains, "enables": enables, "peeks": peeks}


def stream(chain, flops, polarity, cycles):
    draw = random.Random(7919 * (chain + 1))
    stimulus = [draw.getrandbits(1) for _ in range(cycles)]
    expected = ["x"] * flops + [str(bit ^ polarity) for bit in stimulus[:cycles - flops]]
    return stimulus, expected


def write_vectors(design, out):
    chains = design["chains"]
    spec = design["spec"]
    count = len(chains)
    cycles = max(2 * chain["flops"] for chain in chains) + PATTERN_BITS
    periods = set(spec["clocks"].values())
    if len(periods) != 1:
        raise ScanError(f"{spec['path']}: the shift clocks have periods {sorted(periods)}, not one period")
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

    # once the longest chain is loaded, every flop holds the bit shifted in its length less its
    # position cycles before, through the inversions in front of it
    peek_cycle = max(chain["flops"] for chain in chains)
    peeks = design["peeks"]
    with open(f"{out}/peek.mem", "w") as file:
        for chain, position, _, inversion in peeks:
            file.write(f"{1 - (stimulus[chain][peek_cycle - 1 - position] ^ inversion)}\n")
    with open(f"{out}/peeks.txt", "w") as file:
        for index, (chain, position, path, _) in enumerate(peeks):
            file.write(f"{index} chain {chain} position {position} {'/'.join(plain(name) for name in path)}\n")
    with open(f"{out}/scan_peek.svh", "w") as file:
        file.write(f"localparam int PEEKS = {len(peeks)};\n")
        file.write(f"localparam int PEEK_CYCLE = {peek_cycle};\n")
        file.write("wire [PEEKS-1:0] peeked = {\n" +
                   ",\n".join(f"  {reference('dut', *path, 'QN')}" for _, _, path, _ in reversed(peeks)) + "\n};\n")

    netlist = design["netlist"]
    enables = design["enables"] or ["1'b0"]
    with open(f"{out}/scan_params.svh", "w") as file:
        file.write(f"localparam int CHAINS = {count};\n")
        file.write(f"localparam int CYCLES = {cycles};\n")
        file.write(f"localparam int ENABLES = {len(enables)};\n")
        file.write(f"localparam real SHIFT_PERIOD_NS = {periods.pop()};\n")
        file.write("localparam int LENGTHS [CHAINS] = '{" +
                   ", ".join(str(chain["flops"]) for chain in chains) + "};\n")

    # ports as the chain file sets them for shift, and every other input low
    connections = []
    for port, direction in netlist.ports.items():
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in spec["clocks"]:
            value = "shift_clk"
        elif port in spec["settings"]:
            value = "1'b" + spec["settings"][port]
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
    parser.add_argument("--chains", required=True, help="the level's chain file")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "CHAINS"), help="a block whose chains the level passes through")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        models = read_models(args.models)
        blocks = {}
        for module, path, chain_file in args.block:
            block = describe(path, chain_file, models, {})
            if block["netlist"].module != module:
                raise ScanError(f"{path} holds module {block['netlist'].module}, not {module}")
            peeks = {chain: [] for chain in block["spec"]["chains"]}
            for chain, position, path, inversion in block["peeks"]:
                peeks[chain].append((position, path, inversion))
            blocks[module] = {"chains": block["spec"]["chains"], "enables": block["enables"], "peeks": peeks}
            outputs, inputs = models
            outputs[module] = {port for port, kind in block["netlist"].ports.items() if kind == "output"}
            inputs[module] = {port for port, kind in block["netlist"].ports.items() if kind == "input"}
            for chain in block["chains"]:
                print(f"{module} chain {chain['chain']}: {chain['flops']} flops, {chain['latches']} lockup latches, "
                      f"{'inverting' if chain['polarity'] else 'not inverting'}")
        design = describe(args.netlist, args.chains, models, blocks)
        for chain in design["chains"]:
            through = f", through {chain['segments']} block chains" if chain["segments"] else ""
            print(f"{design['netlist'].module} chain {chain['chain']}: {chain['flops']} flops "
                  f"({chain['own']} own{through}), {chain['latches']} lockup latches, "
                  f"{'inverting' if chain['polarity'] else 'not inverting'}")
        print(f"{args.chains} agrees with {args.netlist}")
        cycles = write_vectors(design, args.out)
        print(f"{len(design['enables'])} SRAM enable pins watched, {len(design['peeks'])} flops peeked, "
              f"{cycles} shift cycles")
    except (ScanError, OSError) as error:
        print(f"scan vectors: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
