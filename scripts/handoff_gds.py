"""Hand-off read-back of the layouts: runs in KLayout (klayout -zz -r scripts/handoff_gds.py -rd views=DIR
-rd lef_report=FILE -rd report=FILE). Reads each level's GDS of one revision, and fails when a stream does not
load, does not have its level as its only top cell, holds an empty cell other than the SRAM, or does not fit its
abstract's outline (from the abstract read-back's report); the top must hold six placements of the partition.
"""
import sys

try:
    import pya as db  # inside KLayout
except ImportError:
    import klayout.db as db

views = globals().get("views")
lef_report = globals().get("lef_report")
report = globals().get("report")


def fail(message):
    print(f"FAIL read-back: {message}")
    sys.exit(1)


if not views or not lef_report or not report:
    fail("views, lef_report and report must be given with -rd")

outlines = {}
with open(lef_report) as handle:
    for line in handle:
        words = line.split()
        if len(words) > 4 and words[0] == "lef" and words[2] == "size_um":
            outlines[words[1]] = (float(words[3]), float(words[4]))
if set(outlines) != {"grf_eu", "grf_top"}:
    fail(f"{lef_report} gives outlines of {sorted(outlines)}, not of both levels")

lines = []
for level in ("grf_eu", "grf_top"):
    path = f"{views}/{level}/{level}.gds"
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # a stream that does not load is the failure this check is for
        fail(f"{path} does not load: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{path} has top cells {tops}, not {level} alone")
    top = layout.cell(level)
    box = top.dbbox()
    width, height = outlines[level]
    tolerance = 0.001
    if box.left < -tolerance or box.bottom < -tolerance or box.right > width + tolerance \
            or box.top > height + tolerance:
        fail(f"{level}: the stream's extent {box} leaves the abstract's outline {width} x {height} um")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
    if empty:
        fail(f"{level}: {len(empty)} cells are empty, among them {empty[0]}")
    placements = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placements[name] = placements.get(name, 0) + instance.size()
    if level == "grf_top" and placements.get("grf_eu", 0) != 6:
        fail(f"grf_top places the partition {placements.get('grf_eu', 0)} times, not 6")
    layers = sum(1 for _ in layout.layer_indexes())
    lines.append(f"gds {level} cells {layout.cells()} layers {layers} extent_um {box.left:.3f} {box.bottom:.3f} "
                 f"{box.right:.3f} {box.top:.3f} outline_um {width:.3f} {height:.3f} "
                 f"partition_placements {placements.get('grf_eu', 0)}")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"read-back: layouts written to {report}")
