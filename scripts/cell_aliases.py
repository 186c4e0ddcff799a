#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(L|SL|R)\s+(\\\S+|\w+)\s*\((\s*\))?", re.M)


def kit_modules(model_files):
    modules = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                outputs.update(port.strip() for port in declaration.group(1).split(","))
            modules[match.group(1)] = (ports, outputs)
    return modules


def main():
    parser = argparse.ArgumentParser(description="Alias modules that map the LVT and SLVT cells of netlists "
                                     "onto the kit's RVT cell models.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--netlists", nargs="+", required=True)
    args = parser.parse_args()
    modules = kit_modules(args.models)

    # CELLS OF THE NETLISTS
    used = {}
    for netlist in args.netlists:
        for match in CELL.finditer(Path(netlist).read_text()):
            base, flavour, _, empty = match.groups()
            if flavour != "R":
                used.setdefault((base, flavour), empty is not None)

    # ALIASES
    lines = ["`timescale 1ns/10ps"]
    missing = []
    for (base, flavour), empty in sorted(used.items()):
        name = f"{base}_ASAP7_75t_{flavour}"
        if base not in modules:
            if empty:
                lines += [f"module {name};", "endmodule"]
            else:
                missing.append(name)
            continue
        ports, outputs = modules[base]
        lines.append(f"module {name} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {'output' if port in outputs else 'input'} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines += [f"  {base}_ASAP7_75t_R kit ({connections});", "endmodule"]
    if missing:
        sys.exit(f"cell_aliases: no kit model for {', '.join(missing)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"cell_aliases: {len(used)} cells aliased to the RVT models")


if __name__ == "__main__":
    main()
