# ============================================================================
# chains.py  Scan chains traced through the gate-level netlists
# ============================================================================
# Usage: chains.py TOP_MODULE OUTPUT.svh NETLIST...
# Each chain runs from a scan_in port through SI and QN of the scan flops,
# and through any buffers or inverters, to a scan_out port. A hardened
# module's chains are traced in its own netlist and joined at its pins.
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


def name_of(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def bits_of(expression, widths):
    """Net names of a connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression.strip("{} ")
        bits = []
        for part in split_top(inner):
            bits.extend(bits_of(part, widths))
        return bits
    if expression == "":
        return []
    if re.fullmatch(r"\d+'[bB][01xz]+", expression):
        return [f"constant_{value}" for value in expression.split("'")[1][1:]]
    part = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", expression)
    if part:
        name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if not expression.startswith("\\") and expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [name_of(expression)]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = text.find(" ", index)
            end = len(text) if end < 0 else end
            current += text[index:end + 1]
            index = end + 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
        index += 1
    if current.strip():
        parts.append(current)
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def parse(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+\s|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule\b",
                                 text, flags=re.S):
            module = Module(name_of(match.group(1)))
            body = match.group(3)
            for statement in split_statements(body):
                parse_statement(module, statement)
            modules[module.name] = module
    return modules


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = body.find(" ", index)
            end = len(body) if end < 0 else end
            current.append(body[index:end + 1])
            index = end + 1
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1
    return [statement for statement in statements if statement]


def parse_statement(module, statement):
    statement = " ".join(statement.split())
    declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
    if declaration:
        kind, _, high, low, names = declaration.groups()
        for name in names.split(","):
            name = name_of(name)
            if high is not None:
                module.widths[name] = (int(high), int(low))
            if kind != "wire":
                module.ports[name] = kind
        return
    if statement.startswith("assign "):
        left, right = statement[len("assign "):].split("=", 1)
        left_bits = bits_of(left, module.widths)
        right_bits = bits_of(right, module.widths)
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"{module.name}: unmatched assign '{statement}'")
        module.aliases.extend(zip(left_bits, right_bits))
        return
    instance = re.match(r"^(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)$", statement)
    if not instance:
        raise NetlistError(f"{module.name}: unparsed statement '{statement[:120]}'")
    cell, name, connections = instance.groups()
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", connections):
        pins[pin.group(1)] = pin.group(2)
    module.instances.append((name_of(cell), name_of(name), pins))


# ============================================================================
# Tracing
# ============================================================================
class Graph:
    def __init__(self, module, modules, chains_of):
        self.module = module
        self.modules = modules
        self.breaks = []
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.flops = 0
        self.plain = 0
        self.blocks = {}
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                self.flops += 1
                self.loads[self.find(name_of(pins.get("SI", "")))].append(("flop", name, pins))
            elif PLAIN_FLOP.match(cell):
                self.plain += 1
            elif REPEATER.match(cell) or INVERTER.match(cell):
                self.loads[self.find(name_of(pins.get("A", "")))].append(
                    ("inverter" if INVERTER.match(cell) else "buffer", name, pins))
            elif cell in chains_of:
                child = modules[cell]
                self.blocks[name] = cell
                self.flops += chains_of[cell]["flops"]
                self.plain += chains_of[cell]["plain"]
                bits = bits_of(pins.get("scan_in", ""), module.widths)
                high, low = child.widths.get("scan_in", (0, 0))
                for position, net in enumerate(bits):
                    self.loads[self.find(net)].append(("block", name, cell, high - position))
        self.outputs = {}
        for port, kind in module.ports.items():
            if kind != "output" or not port.startswith("scan_out"):
                continue
            for net in bits_of(port, module.widths):
                self.outputs[self.find(net)] = net

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def block_output(self, instance, cell, bit):
        for cell_name, name, pins in self.module.instances:
            if name == instance:
                return bits_of(pins.get("scan_out", ""), self.module.widths)[
                    self.widths_high(cell) - bit]
        raise NetlistError(f"{instance}: no scan_out connection")

    def widths_high(self, cell):
        return self.modules[cell].widths.get("scan_out", (0, 0))[0]

    def trace(self, start, chains_of):
        net = self.find(start)
        length = 0
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                raise NetlistError(f"chain from {start} loops at {net}")
            visited.add(net)
            if net in self.outputs:
                return self.outputs[net], length, inversions
            steps = [load for load in self.loads.get(net, []) if load[0] in ("flop", "block")]
            repeaters = [load for load in self.loads.get(net, []) if load[0] in ("buffer", "inverter")]
            if not steps:
                onward = []
                for kind, name, pins in repeaters:
                    output = self.find(name_of(pins.get("Y", "")))
                    if self.reaches_chain(output):
                        onward.append((kind, output))
                if len(onward) != 1:
                    return None, length, inversions
                kind, net = onward[0]
                inversions += kind == "inverter"
                continue
            if len(steps) > 1:
                raise NetlistError(f"chain from {start} forks at {net}")
            step = steps[0]
            if step[0] == "flop":
                length += 1
                inversions += 1
                net = self.find(name_of(step[2].get("QN", "")))
            else:
                _, instance, cell, bit = step
                inner = chains_of[cell]["chains"].get(bit)
                if inner is None:
                    self.breaks.append(f"{instance}: scan_in[{bit}] starts no chain inside {cell}")
                    return None, length, inversions
                out_bit, inner_length, inner_inversions = inner
                length += inner_length
                inversions += inner_inversions
                net = self.find(self.block_output(instance, cell, out_bit))

    def reaches_chain(self, net, depth=0):
        if depth > 16:
            return False
        if net in self.outputs:
            return True
        for load in self.loads.get(net, []):
            if load[0] in ("flop", "block"):
                return True
            if load[0] in ("buffer", "inverter"):
                if self.reaches_chain(self.find(name_of(load[2].get("Y", ""))), depth + 1):
                    return True
        return False


def trace_module(name, modules, chains_of):
    module = modules[name]
    for cell, _, _ in module.instances:
        if cell in modules and cell not in chains_of and cell != name:
            trace_module(cell, modules, chains_of)
    graph = Graph(module, modules, chains_of)
    chains = {}
    inputs = bits_of("scan_in", module.widths) if "scan_in" in module.ports else []
    for net in inputs:
        bit = int(re.search(r"\[(\d+)\]$", net).group(1)) if "[" in net else 0
        output, length, inversions = graph.trace(net, chains_of)
        if output is None or length == 0:
            continue
        out_bit = int(re.search(r"\[(\d+)\]$", output).group(1)) if "[" in output else 0
        chains[bit] = (out_bit, length, inversions % 2)
    chains_of[name] = {"chains": chains, "flops": graph.flops, "plain": graph.plain,
                       "inputs": len(inputs), "breaks": graph.breaks}


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print("usage: chains.py TOP_MODULE OUTPUT.svh NETLIST...")
        sys.exit(2)
    top, output, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        modules = parse(paths)
        if top not in modules:
            raise NetlistError(f"no module {top} in {' '.join(paths)}")
        chains_of = {}
        trace_module(top, modules, chains_of)
    except NetlistError as error:
        print(f"FAIL netlist: {error}")
        sys.exit(1)

    result = chains_of[top]
    chains = result["chains"]
    chained = sum(length for _, length, _ in chains.values())
    for name, entry in chains_of.items():
        if name != top:
            print(f"chains: {name} holds {len(entry['chains'])} of {entry['inputs']} chains, "
                  f"{entry['flops']} scan flops")
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_ports {result['inputs']}")
    print(f"FIGURE scan_flops {result['flops']}")
    print(f"FIGURE scan_flops_chained {chained}")
    print(f"FIGURE plain_flops {result['plain']}")
    if chains:
        print(f"FIGURE longest_chain {max(length for _, length, _ in chains.values())}")
    for bit in sorted(chains):
        out_bit, length, inverted = chains[bit]
        print(f"chain scan_in[{bit}] -> scan_out[{out_bit}]: {length} flops, "
              f"{'inverted' if inverted else 'not inverted'}")

    problems = []
    for reason in result["breaks"][:4]:
        print(f"chain broken: {reason}")
    if not chains:
        problems.append("no chain is stitched: no scan_in port reaches a scan_out port through SI and QN")
    elif len(chains) != result["inputs"]:
        missing = sorted(set(range(result["inputs"])) - set(chains))
        problems.append(f"{len(missing)} scan_in ports start no chain, for example scan_in[{missing[0]}]")
    if chains and chained != result["flops"]:
        problems.append(f"{result['flops'] - chained} scan flops are on no chain")
    if result["plain"]:
        problems.append(f"{result['plain']} flops or latches have no scan input")
    outputs = [out_bit for out_bit, _, _ in chains.values()]
    if len(set(outputs)) != len(outputs):
        problems.append("two chains end on one scan_out port")
    for problem in problems:
        print(f"FAIL {problem}")

    with open(output, "w") as handle:
        handle.write("// Generated by scripts/scan_shift/chains.py from the netlists\n")
        count = max(result["inputs"], 1)
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LONGEST = {max([length for _, length, _ in chains.values()] + [1])};\n")
        for field, index, default in (("LENGTH", 1, 0), ("OUT_BIT", 0, 0), ("INVERTED", 2, 0)):
            values = [str(chains[bit][index]) if bit in chains else str(default) for bit in range(count)]
            handle.write(f"localparam int {field} [CHAINS] = '{{{', '.join(values)}}};\n")
    sys.exit(1 if problems else 0)
