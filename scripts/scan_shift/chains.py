#!/usr/bin/env python3
"""usage: chains.py TOP CHAINS NETLIST [NETLIST ...] --plusargs FILE --order FILE"""

import argparse
import re
import sys

chain_limit = 3000

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},;.=\[\]:]|\d+")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    yield from token_pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.assigns = {}


def split_connection(parts):
    """Bits of a pin expression, most significant first."""
    if parts and parts[0] == "{":
        bits = [[]]
        for part in parts[1:-1]:
            if part == ",":
                bits.append([])
            else:
                bits[-1].append(part)
        return ["".join(bit) for bit in bits]
    return ["".join(parts)] if parts else []


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        module = None
        while position < len(stream):
            token = stream[position]
            if token == "module":
                module = Module(stream[position + 1])
                modules[module.name] = module
                while stream[position] != ";":
                    position += 1
            elif token == "endmodule":
                module = None
            elif module is not None and token in ("input", "output", "inout", "wire"):
                width = 1
                position += 1
                if stream[position] == "[":
                    width = abs(int(stream[position + 1]) - int(stream[position + 3])) + 1
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        if token != "wire":
                            module.widths[stream[position]] = width
                    position += 1
            elif module is not None and token == "assign":
                target = stream[position + 1]
                position += 3
                source = []
                while stream[position] != ";":
                    source.append(stream[position])
                    position += 1
                module.assigns[target] = "".join(source)
            elif module is not None and stream[position + 2] == "(" and token not in (";",):
                cell = token
                name = stream[position + 1]
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ".":
                        pin = stream[position + 1]
                        position += 3
                        depth = 1
                        parts = []
                        while True:
                            part = stream[position]
                            if part == "(":
                                depth += 1
                            elif part == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            parts.append(part)
                            position += 1
                        pins[pin] = split_connection(parts)
                    position += 1
                module.instances.append((cell, name, pins))
            position += 1
    return modules


def is_scan_flop(cell):
    return cell.startswith("SDF")


def bus_bit(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.results = {}

    def trace_module(self, module_name, chain_count):
        if module_name in self.results:
            return self.results[module_name]
        module = self.modules[module_name]

        # drivers that a chain may pass
        drivers = {}
        for cell, name, pins in module.instances:
            if is_scan_flop(cell) and pins.get("QN"):
                drivers[pins["QN"][0]] = ("flop", name, pins["SI"][0] if pins.get("SI") else None, 0)
            elif re.match(r"(BUF|HB)", cell) and pins.get("Y"):
                drivers[pins["Y"][0]] = ("buffer", name, pins["A"][0] if pins.get("A") else None, 0)
            elif cell.startswith("INV") and pins.get("Y"):
                drivers[pins["Y"][0]] = ("buffer", name, pins["A"][0] if pins.get("A") else None, 1)
            elif cell in self.modules and "scan_out" in pins:
                block = self.modules[cell]
                width = block.widths["scan_out"]
                outputs = pins["scan_out"]
                inputs = pins.get("scan_in", [])
                for index, net in enumerate(outputs):
                    bit = width - 1 - index
                    source = inputs[index] if index < len(inputs) else None
                    drivers[net] = ("block", name, source, (cell, bit))

        chains = []
        faults = []
        width = module.widths.get("scan_in", 0)
        for chain in range(chain_count):
            start = bus_bit("scan_in", chain, width)
            net = module.assigns.get(bus_bit("scan_out", chain, width), bus_bit("scan_out", chain, width))
            flops = []
            inverted = 0
            seen = set()
            broken = None
            while net != start:
                if net in seen or net not in drivers:
                    broken = f"chain {chain} ends at net {net}, which no scan flop, buffer or block drives"
                    if net in seen:
                        broken = f"chain {chain} loops at net {net}"
                    break
                seen.add(net)
                kind, name, source, extra = drivers[net]
                if kind == "flop":
                    flops.append(name)
                    inverted ^= 1
                elif kind == "buffer":
                    inverted ^= extra
                else:
                    block, bit = extra
                    inner = self.trace_module(block, self.modules[block].widths["scan_in"])
                    block_flops, block_inverted, block_broken = inner["chains"][bit]
                    if block_broken:
                        broken = f"chain {chain} passes {name}, whose {block_broken}"
                        break
                    flops.extend(f"{name}.{flop}" for flop in reversed(block_flops))
                    inverted ^= block_inverted
                if source is None:
                    broken = f"chain {chain} stops at {name}, whose scan input is open"
                    break
                net = module.assigns.get(source, source)
            flops.reverse()
            if broken:
                faults.append(broken)
            chains.append((flops, inverted, broken))

        # every scan flop on exactly one chain
        counts = {}
        for flops, _, _ in chains:
            for flop in flops:
                counts[flop] = counts.get(flop, 0) + 1
        all_flops = [name for cell, name, _ in module.instances if is_scan_flop(cell)]
        for cell, name, _ in module.instances:
            if cell in self.modules and cell != module_name:
                inner = self.trace_module(cell, self.modules[cell].widths.get("scan_in", 0))
                all_flops.extend(f"{name}.{flop}" for flop in inner["flops"])
        if not any(broken for _, _, broken in chains):
            missing = [flop for flop in all_flops if flop not in counts]
            doubled = [flop for flop, count in counts.items() if count > 1]
            if missing:
                faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
            if doubled:
                faults.append(f"{len(doubled)} scan flops on two chains, first {doubled[0]}")
        result = {"chains": chains, "faults": faults, "flops": all_flops}
        self.results[module_name] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("chains", type=int)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--order", required=True)
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"FAIL no module {arguments.top} in the netlists")
    result = Tracer(modules).trace_module(arguments.top, arguments.chains)

    faults = list(result["faults"])
    with open(arguments.plusargs, "w") as plusargs, open(arguments.order, "w") as order:
        for chain, (flops, inverted, broken) in enumerate(result["chains"]):
            length = 0 if broken else len(flops)
            plusargs.write(f"+length{chain}={length} +inverted{chain}={inverted}\n")
            for flop in flops:
                order.write(f"{chain} {flop.replace(chr(92), '')}\n")
            state = "broken" if broken else f"{length} flops, output {'inverted' if inverted else 'true'}"
            print(f"trace chain {chain}: {state}")
            if length > chain_limit:
                faults.append(f"chain {chain} holds {length} flops, over {chain_limit}")
    print(f"trace scan flops: {len(result['flops'])}")
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
