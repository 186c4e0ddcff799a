#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
CHANNEL_LIMIT_UM = 10.0
PLANNED_CELLS = 280_000
CORRECTED_PLAN_CELLS = 520_000
PLAN_TOLERANCE_PCT = 10.0
EU_COPIES = 6
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

results = []


def verdict(passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {text}")


# INPUTS
def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-":
            raise ValueError(f"{path}: component not understood: {entry.strip()[:80]}")
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        place = None
        if location:
            place = (int(location.group(1)) / units, int(location.group(2)) / units, location.group(3))
        components[fields[1].replace("\\", "")] = (fields[2], place)
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return components, rows, units


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            for name, area in re.findall(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", file.read()):
                areas[name] = float(area)
    return areas


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def standard_cells(components, macros):
    return [master for master, _ in components.values() if master not in macros and not PHYSICAL_ONLY.match(master)]


# CHECKS
def check_slvt(placed, macros):
    total_cells = total_slvt = 0
    for level, components, copies in placed:
        cells = standard_cells(components, macros)
        slvt = sum(master.endswith("_SL") for master in cells)
        share = 100.0 * slvt / max(len(cells), 1)
        verdict(share <= SLVT_LIMIT_PCT, f"SLVT share {level}: {share:.2f}% ({slvt:,} of {len(cells):,} cells), "
                f"at most {SLVT_LIMIT_PCT:.0f}%")
        total_cells += copies * len(cells)
        total_slvt += copies * slvt
    share = 100.0 * total_slvt / max(total_cells, 1)
    verdict(share <= SLVT_LIMIT_PCT, f"SLVT share whole block: {share:.2f}% ({total_slvt:,} of {total_cells:,} "
            f"cells), at most {SLVT_LIMIT_PCT:.0f}%")


def check_utilization(floorplan_def, areas, macro_sizes, target, cells_def=None):
    """Cells and SRAMs of cells_def (the floorplan's own unless given) over the core rows of floorplan_def."""
    components, rows, units = read_def(floorplan_def)
    if cells_def:
        components, _, _ = read_def(cells_def)
    if not rows:
        raise ValueError(f"{floorplan_def} has no rows")
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    width = (max(x + count * step for x, _, count, step in rows) - min(x for x, _, _, _ in rows)) / units
    height = (heights[-1] + row_height - heights[0]) / units
    core = width * height

    cell_area = macro_area = 0.0
    for master, _ in components.values():
        if master in macro_sizes:
            macro_area += macro_sizes[master][0] * macro_sizes[master][1]
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        # A flop that is not yet a scan flop is counted at its scan twin's area.
        twin = re.sub(r"^DFF([HL])QNx(\d)_", r"SDF\1x\2_", master)
        if twin not in areas:
            raise ValueError(f"no Liberty area for {twin}")
        cell_area += areas[twin]
    utilization = 100.0 * (cell_area + macro_area) / core
    verdict(abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
            f"starting utilization grf_eu: {utilization:.2f}% ({cell_area:,.1f} um2 of cells and {macro_area:,.1f} "
            f"um2 of SRAMs over {core:,.1f} um2 of core), target {target:.0f}% "
            f"+/- {UTILIZATION_TOLERANCE_PCT}")


def check_channels(top_components, block_size):
    partitions = []
    for index in range(EU_COPIES):
        name = f"u_eu{index}"
        if name not in top_components or top_components[name][1] is None:
            verdict(False, f"channels between partitions: {name} is missing or not placed")
            return
        x, y, orient = top_components[name][1]
        width, height = block_size if orient in ("N", "S", "FN", "FS") else block_size[::-1]
        partitions.append((x, y, x + width, y + height))
    channels = [round(b[0] - a[2], 3) for a, b in zip(partitions, partitions[1:])]
    aligned = all(abs(b[1] - a[1]) < 0.001 for a, b in zip(partitions, partitions[1:]))
    passed = aligned and all(0 < channel <= CHANNEL_LIMIT_UM for channel in channels)
    verdict(passed, f"channels between partitions: widest {max(channels):.3f} um, narrowest {min(channels):.3f} um "
            f"({' '.join(f'{channel:.3f}' for channel in channels)}){'' if aligned else ', not in one row'}, "
            f"at most {CHANNEL_LIMIT_UM:.0f} um")


def check_cell_count(eu_components, top_components, macros):
    eu_cells = len(standard_cells(eu_components, macros))
    top_cells = len(standard_cells(top_components, macros))
    total = EU_COPIES * eu_cells + top_cells
    low = CORRECTED_PLAN_CELLS * (1 - PLAN_TOLERANCE_PCT / 100)
    high = CORRECTED_PLAN_CELLS * (1 + PLAN_TOLERANCE_PCT / 100)
    verdict(low <= total <= high, f"cells as placed, whole block: {total:,} ({EU_COPIES} x {eu_cells:,} + "
            f"{top_cells:,}, tap cells left out), plan corrected to {CORRECTED_PLAN_CELLS:,} "
            f"(within {PLAN_TOLERANCE_PCT:.0f}%: {low:,.0f} to {high:,.0f}; first planned {PLANNED_CELLS:,})")


def main():
    parser = argparse.ArgumentParser(description="Hold the saved layouts of both levels to the block's targets.")
    parser.add_argument("--eu-floorplan", required=True, help="DEF of the partition's floorplan")
    parser.add_argument("--eu-placed", required=True, help="DEF of the placed partition")
    parser.add_argument("--top-placed", required=True, help="DEF of the placed top")
    parser.add_argument("--eu-lef", required=True, help="abstract of the partition as the top places it")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of each macro in the partition")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of standard cells")
    parser.add_argument("--utilization-pct", type=float, default=UTILIZATION_PCT,
                        help="starting utilization of the partition's outline, in percent")
    parser.add_argument("--eu-starting-cells",
                        help="DEF whose cells count as the starting cells, if not the floorplan's own: the second "
                             "revision counts the base's synthesized cells in its own core")
    args = parser.parse_args()

    try:
        inputs = [args.eu_floorplan, args.eu_placed, args.top_placed, args.eu_lef] + args.macro_lef + args.liberty
        for path in inputs + ([args.eu_starting_cells] if args.eu_starting_cells else []):
            if not Path(path).is_file():
                raise ValueError(f"{path} is missing")
        areas = read_liberty_areas(args.liberty)
        # SRAMs count at their footprint in the LEF (1,556 um2), not at the smaller area of their Liberty view.
        macro_sizes = read_lef_sizes(args.macro_lef)
        eu_size = read_lef_sizes([args.eu_lef]).get("grf_eu")
        if eu_size is None:
            raise ValueError(f"no grf_eu in {args.eu_lef}")
        macros = set(macro_sizes) | {"grf_eu"}
        eu_components, _, _ = read_def(args.eu_placed)
        top_components, _, _ = read_def(args.top_placed)

        check_slvt([("grf_eu", eu_components, EU_COPIES), ("grf_top", top_components, 1)], macros)
        check_utilization(args.eu_floorplan, areas, macro_sizes, args.utilization_pct, args.eu_starting_cells)
        check_channels(top_components, eu_size)
        check_cell_count(eu_components, top_components, macros)
    except Exception as error:
        verdict(False, f"targets: {type(error).__name__}: {error}")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
