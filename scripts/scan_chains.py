#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REPEATERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
BIT = re.compile(rf"^({IDENTIFIER})\s*(?:\[(\d+)\])?$")
STATEMENT = re.compile(r"((?:\\\S+\s|[^;\\])*);")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ASSIGNMENT = re.compile(r"^assign\s+(.*?)\s*=\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\\\S+|\w+)\s*\(\s*(\{(?:\\\S+\s|[^}\\])*\}|(?:\\\S+\s|[^()\\])*)\)\s*(?:,\s*|$)")


class ChainError(Exception):
    pass


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name: direction
        self.widths = {}        # name: (msb, lsb)
        self.instances = []     # (master, name, {pin: [bits, msb first]})

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def expression_bits(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top_level(text[1:-1]):
            bits += expression_bits(module, part)
        return bits
    if re.match(r"^\d*'[bhd]", text):
        width = int(text.split("'")[0] or 1)
        return ["<constant>"] * width
    match = BIT.match(text)
    if not match:
        raise ChainError(f"{module.name}: connection not understood: {text}")
    name = strip_escape(match.group(1))
    if match.group(2) is not None:
        return [f"{name}[{match.group(2)}]"]
    return module.bits(name)


def parse_netlist(path, modules):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(strip_escape(body.group(1)))
        for statement in STATEMENT.findall(body.group(3)):
            statement = statement.strip()
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in split_top_level(names):
                    name = strip_escape(name.strip())
                    if kind != "wire":
                        module.ports[name] = kind
                    if msb is not None:
                        module.widths[name] = (int(msb), int(lsb))
                continue
            assignment = ASSIGNMENT.match(statement)
            if assignment:
                target = expression_bits(module, assignment.group(1))
                source = expression_bits(module, assignment.group(2))
                for number, (left, right) in enumerate(zip(target, source)):
                    module.instances.append(("<assign>", f"assign{len(module.instances)}_{number}",
                                             {"A": [right], "Y": [left]}))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                pins, covered = {}, 0
                for pin in PIN.finditer(instance.group(3).strip()):
                    if pin.start() != covered:
                        break
                    covered = pin.end()
                    pins[strip_escape(pin.group(1))] = expression_bits(module, pin.group(2))
                if covered != len(instance.group(3).strip()):
                    raise ChainError(f"{module.name}: pins not understood: {instance.group(3)[covered:covered + 80]}")
                module.instances.append((strip_escape(instance.group(1)), strip_escape(instance.group(2)), pins))
            elif statement:
                raise ChainError(f"{module.name}: statement not understood: {statement[:80]}")
        modules[module.name] = module


# TRACING
def trace_module(modules, name, cache):
    """Chains of a module: each scan_in bit to (scan_out bit, flops, inverting)."""
    if name in cache:
        return cache[name]
    module = modules[name]

    # Where each net goes: (instance, pin) of every input pin, and the net that the pin's cell drives.
    sinks = defaultdict(list)
    flops = set()
    for master, instance, pins in module.instances:
        if master == "<assign>" or REPEATERS.match(master) or INVERTERS.match(master):
            if "A" in pins and "Y" in pins and pins["A"][0] != "<constant>":
                kind = "invert" if INVERTERS.match(master) else "buffer"
                sinks[pins["A"][0]].append((kind, instance, pins["Y"][0], 0))
        elif SCAN_FLOPS.match(master):
            flops.add(instance)
            if "SI" in pins and "QN" in pins:
                sinks[pins["SI"][0]].append(("flop", instance, pins["QN"][0], 0))
        elif master in modules:
            inner = trace_module(modules, master, cache)
            width = modules[master].widths.get("scan_in", (0, 0))[0] + 1
            for index, net in enumerate(pins.get("scan_in", [])):
                bit = f"scan_in[{width - 1 - index}]"
                if bit not in inner:
                    continue
                out_bit, length, inverting = inner[bit]
                out_index = int(out_bit[out_bit.index("[") + 1:-1])
                out_nets = pins.get("scan_out", [])
                out_net = out_nets[width - 1 - out_index] if out_nets else None
                sinks[net].append(("block", f"{instance}/{bit}", out_net, (length, inverting)))

    def next_step(net):
        found, stack, visited = [], [(net, 0)], set()
        while stack:
            net, parity = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if re.match(r"^scan_out\[\d+\]$", net) and module.ports.get("scan_out") == "output":
                found.append(("port", net, None, 0, parity))
            for kind, instance, out_net, extra in sinks.get(net, []):
                if kind in ("buffer", "invert"):
                    stack.append((out_net, parity ^ (kind == "invert")))
                else:
                    found.append((kind, instance, out_net, extra, parity))
        return found

    chains = {}
    seen = set()
    for bit in module.bits("scan_in") if module.ports.get("scan_in") == "input" else []:
        net, length, inverting = bit, 0, 0
        while True:
            steps = next_step(net)
            if len(steps) != 1:
                where = "ends" if not steps else "forks"
                raise ChainError(f"{name} chain from {bit} {where} after {length} flops at net {net}")
            kind, instance, out_net, extra, parity = steps[0]
            inverting ^= parity
            if kind == "port":
                chains[bit] = (instance, length, inverting)
                break
            if instance in seen:
                raise ChainError(f"{name} chain from {bit} meets {instance} twice")
            seen.add(instance)
            if out_net is None:
                raise ChainError(f"{name} chain from {bit} stops at {instance}, whose output is open")
            if kind == "flop":
                length, inverting = length + 1, inverting ^ 1
            else:
                length, inverting = length + extra[0], inverting ^ extra[1]
            net = out_net
    missed = flops - seen
    if missed:
        raise ChainError(f"{name}: {len(missed)} of {len(flops)} scan flops lie on no chain, "
                         f"such as {sorted(missed)[0]}")
    cache[name] = chains
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist through SI and QN pins.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog include with the lengths and polarities")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    try:
        for netlist in args.netlists:
            parse_netlist(netlist, modules)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {' '.join(args.netlists)}")
        chains = trace_module(modules, args.top, {})
    except (ChainError, OSError) as error:
        print(f"FAIL scan chains of {args.top}: {error}")
        sys.exit(1)

    # RESULT
    count = len(chains)
    lengths, inverts = [], []
    for index in range(count):
        bit = f"scan_in[{index}]"
        out_bit, length, inverting = chains[bit]
        if out_bit != f"scan_out[{index}]":
            print(f"FAIL scan chain {index} of {args.top}: runs from {bit} to {out_bit}")
            sys.exit(1)
        lengths.append(length)
        inverts.append(inverting)
        print(f"chain {index} of {args.top}: {length} flops, {'inverting' if inverting else 'not inverting'}")
    Path(args.out).write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")


if __name__ == "__main__":
    main()
