#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from scan_in to scan_out."""

import argparse
import re
import sys

CHAIN_LIMIT = 700

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)

# Cells a chain may pass through, by master name
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
AND_GATE = re.compile(r"^AND2x")


MODULES = {}


class ChainError(Exception):
    pass


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}

    def bits(self, name):
        """Bits of a declared vector, most significant first, or the name itself."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        token = tokens[position]
        position += 1
        if "'" in token:
            width = int(token.split("'")[0])
            return ["<constant>"] * width
        name = net_name(token)
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            position += 3
            return [f"{name}[{index}]"]
        return module.bits(name)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(net_name(tokens[position + 1]))
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = net_name(tokens[position])
                    position += 1
                    if span:
                        module.widths[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if tokens[position] == ";":
                        break
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                targets = expression()
                position += 1
                sources = expression()
                position += 1
                for target, source in zip(targets, sources):
                    module.aliases.setdefault(source, []).append(target)
            else:
                master = net_name(keyword)
                name = net_name(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = net_name(tokens[position + 1])
                    position += 3
                    pins[pin] = [] if tokens[position] == ")" else expression()
                    position += 1
                position += 2
                module.instances[name] = (master, pins)
                for pin, bits in pins.items():
                    for offset, bit in enumerate(bits):
                        module.loads.setdefault(bit, []).append((name, pin, len(bits) - 1 - offset))
        position += 1
    return modules


def pin_net(module, instance, pin, index=0):
    bits = module.instances[instance][1].get(pin, [])
    if not bits:
        return None
    return bits[len(bits) - 1 - index]


def driven_from_port(module, net, port, depth=0):
    """True when only buffers and assigns lie between the input port and the net."""
    if net == port:
        return True
    if depth > 64:
        return False
    if not hasattr(module, "drivers"):
        module.drivers = {}
        for instance, (master, pins) in module.instances.items():
            for bit in pins.get("Y", []):
                module.drivers[bit] = instance
        module.alias_sources = {}
        for source, targets in module.aliases.items():
            for target in targets:
                module.alias_sources[target] = source
    if net in module.alias_sources:
        return driven_from_port(module, module.alias_sources[net], port, depth + 1)
    instance = module.drivers.get(net)
    if instance is None or not BUFFER.match(module.instances[instance][0]):
        return False
    return driven_from_port(module, pin_net(module, instance, "A"), port, depth + 1)


def scan_sinks(module, net, inverted, seen):
    """Scan inputs reached from a net through buffers, inverters, assigns and scan_en gates."""
    if net in seen:
        return []
    seen.add(net)
    sinks = []
    match = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if match and module.ports.get("scan_out") == "output":
        sinks.append(("port", int(match.group(1)), inverted))
    for target in module.aliases.get(net, []):
        sinks.extend(scan_sinks(module, target, inverted, seen))
    for instance, pin, index in module.loads.get(net, []):
        master = module.instances[instance][0]
        if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            output = pin_net(module, instance, "Y")
            if output:
                sinks.extend(scan_sinks(module, output, inverted ^ bool(INVERTER.match(master)), seen))
        elif pin in ("A", "B") and AND_GATE.match(master):
            # A scan output gated by the scan enable passes the chain while shifting
            other = pin_net(module, instance, "B" if pin == "A" else "A")
            output = pin_net(module, instance, "Y")
            if output and other and driven_from_port(module, other, "scan_en"):
                sinks.extend(scan_sinks(module, output, inverted, seen))
        elif pin == "SI" and SCAN_FLOP.match(master):
            sinks.append(("flop", instance, inverted))
        elif pin == "D" and LATCH.match(master):
            sinks.append(("latch", instance, inverted))
        elif pin == "scan_in" and master in MODULES:
            sinks.append(("block", (instance, index), inverted))
    return sinks


def trace_module(name, cache):
    """Chains of one module: for each scan_in bit, (scan_out bit, flops, inverted)."""
    if name in cache:
        return cache[name]
    module = MODULES[name]
    if module.ports.get("scan_in") != "input":
        raise ChainError(f"{name} has no scan_in port")
    on_chain = set()
    chains = {}
    for net in reversed(module.bits("scan_in")):
        chain = int(re.fullmatch(r"scan_in\[(\d+)\]", net).group(1))
        flops = 0
        inverted = False
        while True:
            sinks = scan_sinks(module, net, inverted, set())
            where = f"{name} chain {chain} after {flops} flops"
            if not sinks:
                raise ChainError(f"{where}: net {net} reaches no scan input or scan_out")
            if len(sinks) > 1:
                raise ChainError(f"{where}: net {net} forks to {len(sinks)} scan inputs")
            kind, what, inverted = sinks[0]
            if kind == "port":
                chains[chain] = (what, flops, inverted)
                break
            if kind == "block":
                instance, index = what
                out, length, block_inverted = trace_module(module.instances[instance][0], cache)[index]
                flops += length
                inverted ^= block_inverted
                net = pin_net(module, instance, "scan_out", out)
            elif kind == "flop":
                if what in on_chain:
                    raise ChainError(f"{where}: flop {what} is reached twice")
                on_chain.add(what)
                flops += 1
                inverted = not inverted
                net = pin_net(module, what, "QN")
            else:
                net = pin_net(module, what, "Q")
            if net is None:
                raise ChainError(f"{where}: {what} has no output net")

    # Every scan flop of the module must sit on one of its chains
    scan_flops = {instance for instance, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    stray = sorted(scan_flops - on_chain)
    if stray:
        raise ChainError(f"{name}: {len(stray)} scan flops on no chain, first {stray[0]}")
    print(f"{name}: {len(scan_flops)} scan flops, all on chains")
    cache[name] = chains
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write for the testbench")
    arguments = parser.parse_args()

    for path in arguments.netlists:
        with open(path) as handle:
            MODULES.update(parse(handle.read()))
    if arguments.top not in MODULES:
        sys.exit(f"scan_shift: no module {arguments.top} in {' '.join(arguments.netlists)}")

    try:
        chains = trace_module(arguments.top, {})
    except ChainError as error:
        sys.exit(f"scan_shift: FAIL {error}")

    faults = 0
    for chain in sorted(chains):
        out, length, inverted = chains[chain]
        note = ""
        if out != chain:
            note = f", FAIL ends on scan_out[{out}]"
            faults += 1
        if length > CHAIN_LIMIT:
            note += f", FAIL over {CHAIN_LIMIT}"
            faults += 1
        print(f"chain {chain:2d}: {length} flops, {'inverting' if inverted else 'not inverting'}{note}")

    count = len(chains)
    with open(arguments.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        # Flat vectors, chain 0 in the low bits, because Icarus takes no unpacked parameters
        lengths = ", ".join(f"16'd{chains[chain][1]}" for chain in reversed(range(count)))
        handle.write(f"localparam logic [16*CHAINS-1:0] LENGTHS = {{{lengths}}};\n")
        inverts = "".join(str(int(chains[chain][2])) for chain in reversed(range(count)))
        handle.write(f"localparam logic [CHAINS-1:0] INVERTS = {count}'b{inverts};\n")
        handle.write(f"localparam int LONGEST = {max(chains[chain][1] for chain in range(count))};\n")
    if faults:
        sys.exit(f"scan_shift: FAIL {faults} chain faults")


if __name__ == "__main__":
    main()
