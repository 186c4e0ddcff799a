include = "signoff/grf_top.limits.toml"
design = "designs/grf_top.json"

# The timer audit of the routed partition runs for hours, and the top holds six copies of its pins, so its
# tools get three times the usual time.
patience = 3

[files]
synth = "build/grf_top/1_synth.v"
def = "build/grf_top/7_eco.def"
gds = "build/grf_top/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/grf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grf_top.shift.sdc"]

# BUMPS
# Written by scripts/bumps.py (make bumps) from the M9 straps of both revisions' top floorplans; the rule
# is in the specification (Floorplan and clocking, Power). Each rail's bumps stand on every other M9 strap
# of the rail, 51.2 um apart, in seven rows 50 um apart from 16 um above the south edge. A 16 um pad feeds
# its strap at three points, 6 um apart, each held 1 um inside the strap's ends in the shorter top.
[power]
sources.VDD = [
    ["M9", 10.68, 10.88], ["M9", 10.68, 16.00], ["M9", 10.68, 22.00], ["M9", 10.68, 60.00],
    ["M9", 10.68, 66.00], ["M9", 10.68, 72.00], ["M9", 10.68, 110.00], ["M9", 10.68, 116.00],
    ["M9", 10.68, 122.00], ["M9", 10.68, 160.00], ["M9", 10.68, 166.00], ["M9", 10.68, 172.00],
    ["M9", 10.68, 210.00], ["M9", 10.68, 216.00], ["M9", 10.68, 222.00], ["M9", 10.68, 260.00],
    ["M9", 10.68, 266.00], ["M9", 10.68, 272.00], ["M9", 10.68, 310.00], ["M9", 10.68, 316.00],
    ["M9", 10.68, 317.68], ["M9", 61.88, 10.88], ["M9", 61.88, 16.00], ["M9", 61.88, 22.00],
    ["M9", 61.88, 60.00], ["M9", 61.88, 66.00], ["M9", 61.88, 72.00], ["M9", 61.88, 110.00],
    ["M9", 61.88, 116.00], ["M9", 61.88, 122.00], ["M9", 61.88, 160.00], ["M9", 61.88, 166.00],
    ["M9", 61.88, 172.00], ["M9", 61.88, 210.00], ["M9", 61.88, 216.00], ["M9", 61.88, 222.00],
    ["M9", 61.88, 260.00], ["M9", 61.88, 266.00], ["M9", 61.88, 272.00], ["M9", 61.88, 310.00],
    ["M9", 61.88, 316.00], ["M9", 61.88, 317.68], ["M9", 113.08, 10.88], ["M9", 113.08, 16.00],
    ["M9", 113.08, 22.00], ["M9", 113.08, 60.00], ["M9", 113.08, 66.00], ["M9", 113.08, 72.00],
    ["M9", 113.08, 110.00], ["M9", 113.08, 116.00], ["M9", 113.08, 122.00], ["M9", 113.08, 160.00],
    ["M9", 113.08, 166.00], ["M9", 113.08, 172.00], ["M9", 113.08, 210.00], ["M9", 113.08, 216.00],
    ["M9", 113.08, 222.00], ["M9", 113.08, 260.00], ["M9", 113.08, 266.00], ["M9", 113.08, 272.00],
    ["M9", 113.08, 310.00], ["M9", 113.08, 316.00], ["M9", 113.08, 317.68], ["M9", 164.28, 10.88],
    ["M9", 164.28, 16.00], ["M9", 164.28, 22.00], ["M9", 164.28, 60.00], ["M9", 164.28, 66.00],
    ["M9", 164.28, 72.00], ["M9", 164.28, 110.00], ["M9", 164.28, 116.00], ["M9", 164.28, 122.00],
    ["M9", 164.28, 160.00], ["M9", 164.28, 166.00], ["M9", 164.28, 172.00], ["M9", 164.28, 210.00],
    ["M9", 164.28, 216.00], ["M9", 164.28, 222.00], ["M9", 164.28, 260.00], ["M9", 164.28, 266.00],
    ["M9", 164.28, 272.00], ["M9", 164.28, 310.00], ["M9", 164.28, 316.00], ["M9", 164.28, 317.68],
    ["M9", 215.48, 10.88], ["M9", 215.48, 16.00], ["M9", 215.48, 22.00], ["M9", 215.48, 60.00],
    ["M9", 215.48, 66.00], ["M9", 215.48, 72.00], ["M9", 215.48, 110.00], ["M9", 215.48, 116.00],
    ["M9", 215.48, 122.00], ["M9", 215.48, 160.00], ["M9", 215.48, 166.00], ["M9", 215.48, 172.00],
    ["M9", 215.48, 210.00], ["M9", 215.48, 216.00], ["M9", 215.48, 222.00], ["M9", 215.48, 260.00],
    ["M9", 215.48, 266.00], ["M9", 215.48, 272.00], ["M9", 215.48, 310.00], ["M9", 215.48, 316.00],
    ["M9", 215.48, 317.68], ["M9", 266.68, 10.88], ["M9", 266.68, 16.00], ["M9", 266.68, 22.00],
    ["M9", 266.68, 60.00], ["M9", 266.68, 66.00], ["M9", 266.68, 72.00], ["M9", 266.68, 110.00],
    ["M9", 266.68, 116.00], ["M9", 266.68, 122.00], ["M9", 266.68, 160.00], ["M9", 266.68, 166.00],
    ["M9", 266.68, 172.00], ["M9", 266.68, 210.00], ["M9", 266.68, 216.00], ["M9", 266.68, 222.00],
    ["M9", 266.68, 260.00], ["M9", 266.68, 266.00], ["M9", 266.68, 272.00], ["M9", 266.68, 310.00],
    ["M9", 266.68, 316.00], ["M9", 266.68, 317.68], ["M9", 317.88, 10.88], ["M9", 317.88, 16.00],
    ["M9", 317.88, 22.00], ["M9", 317.88, 60.00], ["M9", 317.88, 66.00], ["M9", 317.88, 72.00],
    ["M9", 317.88, 110.00], ["M9", 317.88, 116.00], ["M9", 317.88, 122.00], ["M9", 317.88, 160.00],
    ["M9", 317.88, 166.00], ["M9", 317.88, 172.00], ["M9", 317.88, 210.00], ["M9", 317.88, 216.00],
    ["M9", 317.88, 222.00], ["M9", 317.88, 260.00], ["M9", 317.88, 266.00], ["M9", 317.88, 272.00],
    ["M9", 317.88, 310.00], ["M9", 317.88, 316.00], ["M9", 317.88, 317.68], ["M9", 369.08, 10.88],
    ["M9", 369.08, 16.00], ["M9", 369.08, 22.00], ["M9", 369.08, 60.00], ["M9", 369.08, 66.00],
    ["M9", 369.08, 72.00], ["M9", 369.08, 110.00], ["M9", 369.08, 116.00], ["M9", 369.08, 122.00],
    ["M9", 369.08, 160.00], ["M9", 369.08, 166.00], ["M9", 369.08, 172.00], ["M9", 369.08, 210.00],
    ["M9", 369.08, 216.00], ["M9", 369.08, 222.00], ["M9", 369.08, 260.00], ["M9", 369.08, 266.00],
    ["M9", 369.08, 272.00], ["M9", 369.08, 310.00], ["M9", 369.08, 316.00], ["M9", 369.08, 317.68],
    ["M9", 420.28, 10.88], ["M9", 420.28, 16.00], ["M9", 420.28, 22.00], ["M9", 420.28, 60.00],
    ["M9", 420.28, 66.00], ["M9", 420.28, 72.00], ["M9", 420.28, 110.00], ["M9", 420.28, 116.00],
    ["M9", 420.28, 122.00], ["M9", 420.28, 160.00], ["M9", 420.28, 166.00], ["M9", 420.28, 172.00],
    ["M9", 420.28, 210.00], ["M9", 420.28, 216.00], ["M9", 420.28, 222.00], ["M9", 420.28, 260.00],
    ["M9", 420.28, 266.00], ["M9", 420.28, 272.00], ["M9", 420.28, 310.00], ["M9", 420.28, 316.00],
    ["M9", 420.28, 317.68], ["M9", 471.48, 10.88], ["M9", 471.48, 16.00], ["M9", 471.48, 22.00],
    ["M9", 471.48, 60.00], ["M9", 471.48, 66.00], ["M9", 471.48, 72.00], ["M9", 471.48, 110.00],
    ["M9", 471.48, 116.00], ["M9", 471.48, 122.00], ["M9", 471.48, 160.00], ["M9", 471.48, 166.00],
    ["M9", 471.48, 172.00], ["M9", 471.48, 210.00], ["M9", 471.48, 216.00], ["M9", 471.48, 222.00],
    ["M9", 471.48, 260.00], ["M9", 471.48, 266.00], ["M9", 471.48, 272.00], ["M9", 471.48, 310.00],
    ["M9", 471.48, 316.00], ["M9", 471.48, 317.68], ["M9", 522.68, 10.88], ["M9", 522.68, 16.00],
    ["M9", 522.68, 22.00], ["M9", 522.68, 60.00], ["M9", 522.68, 66.00], ["M9", 522.68, 72.00],
    ["M9", 522.68, 110.00], ["M9", 522.68, 116.00], ["M9", 522.68, 122.00], ["M9", 522.68, 160.00],
    ["M9", 522.68, 166.00], ["M9", 522.68, 172.00], ["M9", 522.68, 210.00], ["M9", 522.68, 216.00],
    ["M9", 522.68, 222.00], ["M9", 522.68, 260.00], ["M9", 522.68, 266.00], ["M9", 522.68, 272.00],
    ["M9", 522.68, 310.00], ["M9", 522.68, 316.00], ["M9", 522.68, 317.68], ["M9", 573.88, 10.88],
    ["M9", 573.88, 16.00], ["M9", 573.88, 22.00], ["M9", 573.88, 60.00], ["M9", 573.88, 66.00],
    ["M9", 573.88, 72.00], ["M9", 573.88, 110.00], ["M9", 573.88, 116.00], ["M9", 573.88, 122.00],
    ["M9", 573.88, 160.00], ["M9", 573.88, 166.00], ["M9", 573.88, 172.00], ["M9", 573.88, 210.00],
    ["M9", 573.88, 216.00], ["M9", 573.88, 222.00], ["M9", 573.88, 260.00], ["M9", 573.88, 266.00],
    ["M9", 573.88, 272.00], ["M9", 573.88, 310.00], ["M9", 573.88, 316.00], ["M9", 573.88, 317.68],
    ["M9", 625.08, 10.88], ["M9", 625.08, 16.00], ["M9", 625.08, 22.00], ["M9", 625.08, 60.00],
    ["M9", 625.08, 66.00], ["M9", 625.08, 72.00], ["M9", 625.08, 110.00], ["M9", 625.08, 116.00],
    ["M9", 625.08, 122.00], ["M9", 625.08, 160.00], ["M9", 625.08, 166.00], ["M9", 625.08, 172.00],
    ["M9", 625.08, 210.00], ["M9", 625.08, 216.00], ["M9", 625.08, 222.00], ["M9", 625.08, 260.00],
    ["M9", 625.08, 266.00], ["M9", 625.08, 272.00], ["M9", 625.08, 310.00], ["M9", 625.08, 316.00],
    ["M9", 625.08, 317.68], ["M9", 676.28, 10.88], ["M9", 676.28, 16.00], ["M9", 676.28, 22.00],
    ["M9", 676.28, 60.00], ["M9", 676.28, 66.00], ["M9", 676.28, 72.00], ["M9", 676.28, 110.00],
    ["M9", 676.28, 116.00], ["M9", 676.28, 122.00], ["M9", 676.28, 160.00], ["M9", 676.28, 166.00],
    ["M9", 676.28, 172.00], ["M9", 676.28, 210.00], ["M9", 676.28, 216.00], ["M9", 676.28, 222.00],
    ["M9", 676.28, 260.00], ["M9", 676.28, 266.00], ["M9", 676.28, 272.00], ["M9", 676.28, 310.00],
    ["M9", 676.28, 316.00], ["M9", 676.28, 317.68], ["M9", 727.48, 10.88], ["M9", 727.48, 16.00],
    ["M9", 727.48, 22.00], ["M9", 727.48, 60.00], ["M9", 727.48, 66.00], ["M9", 727.48, 72.00],
    ["M9", 727.48, 110.00], ["M9", 727.48, 116.00], ["M9", 727.48, 122.00], ["M9", 727.48, 160.00],
    ["M9", 727.48, 166.00], ["M9", 727.48, 172.00], ["M9", 727.48, 210.00], ["M9", 727.48, 216.00],
    ["M9", 727.48, 222.00], ["M9", 727.48, 260.00], ["M9", 727.48, 266.00], ["M9", 727.48, 272.00],
    ["M9", 727.48, 310.00], ["M9", 727.48, 316.00], ["M9", 727.48, 317.68], ["M9", 778.68, 10.88],
    ["M9", 778.68, 16.00], ["M9", 778.68, 22.00], ["M9", 778.68, 60.00], ["M9", 778.68, 66.00],
    ["M9", 778.68, 72.00], ["M9", 778.68, 110.00], ["M9", 778.68, 116.00], ["M9", 778.68, 122.00],
    ["M9", 778.68, 160.00], ["M9", 778.68, 166.00], ["M9", 778.68, 172.00], ["M9", 778.68, 210.00],
    ["M9", 778.68, 216.00], ["M9", 778.68, 222.00], ["M9", 778.68, 260.00], ["M9", 778.68, 266.00],
    ["M9", 778.68, 272.00], ["M9", 778.68, 310.00], ["M9", 778.68, 316.00], ["M9", 778.68, 317.68],
    ["M9", 829.88, 10.88], ["M9", 829.88, 16.00], ["M9", 829.88, 22.00], ["M9", 829.88, 60.00],
    ["M9", 829.88, 66.00], ["M9", 829.88, 72.00], ["M9", 829.88, 110.00], ["M9", 829.88, 116.00],
    ["M9", 829.88, 122.00], ["M9", 829.88, 160.00], ["M9", 829.88, 166.00], ["M9", 829.88, 172.00],
    ["M9", 829.88, 210.00], ["M9", 829.88, 216.00], ["M9", 829.88, 222.00], ["M9", 829.88, 260.00],
    ["M9", 829.88, 266.00], ["M9", 829.88, 272.00], ["M9", 829.88, 310.00], ["M9", 829.88, 316.00],
    ["M9", 829.88, 317.68], ["M9", 881.08, 10.88], ["M9", 881.08, 16.00], ["M9", 881.08, 22.00],
    ["M9", 881.08, 60.00], ["M9", 881.08, 66.00], ["M9", 881.08, 72.00], ["M9", 881.08, 110.00],
    ["M9", 881.08, 116.00], ["M9", 881.08, 122.00], ["M9", 881.08, 160.00], ["M9", 881.08, 166.00],
    ["M9", 881.08, 172.00], ["M9", 881.08, 210.00], ["M9", 881.08, 216.00], ["M9", 881.08, 222.00],
    ["M9", 881.08, 260.00], ["M9", 881.08, 266.00], ["M9", 881.08, 272.00], ["M9", 881.08, 310.00],
    ["M9", 881.08, 316.00], ["M9", 881.08, 317.68], ["M9", 932.28, 10.88], ["M9", 932.28, 16.00],
    ["M9", 932.28, 22.00], ["M9", 932.28, 60.00], ["M9", 932.28, 66.00], ["M9", 932.28, 72.00],
    ["M9", 932.28, 110.00], ["M9", 932.28, 116.00], ["M9", 932.28, 122.00], ["M9", 932.28, 160.00],
    ["M9", 932.28, 166.00], ["M9", 932.28, 172.00], ["M9", 932.28, 210.00], ["M9", 932.28, 216.00],
    ["M9", 932.28, 222.00], ["M9", 932.28, 260.00], ["M9", 932.28, 266.00], ["M9", 932.28, 272.00],
    ["M9", 932.28, 310.00], ["M9", 932.28, 316.00], ["M9", 932.28, 317.68], ["M9", 983.48, 10.88],
    ["M9", 983.48, 16.00], ["M9", 983.48, 22.00], ["M9", 983.48, 60.00], ["M9", 983.48, 66.00],
    ["M9", 983.48, 72.00], ["M9", 983.48, 110.00], ["M9", 983.48, 116.00], ["M9", 983.48, 122.00],
    ["M9", 983.48, 160.00], ["M9", 983.48, 166.00], ["M9", 983.48, 172.00], ["M9", 983.48, 210.00],
    ["M9", 983.48, 216.00], ["M9", 983.48, 222.00], ["M9", 983.48, 260.00], ["M9", 983.48, 266.00],
    ["M9", 983.48, 272.00], ["M9", 983.48, 310.00], ["M9", 983.48, 316.00], ["M9", 983.48, 317.68],
    ["M9", 1034.68, 10.88], ["M9", 1034.68, 16.00], ["M9", 1034.68, 22.00], ["M9", 1034.68, 60.00],
    ["M9", 1034.68, 66.00], ["M9", 1034.68, 72.00], ["M9", 1034.68, 110.00], ["M9", 1034.68, 116.00],
    ["M9", 1034.68, 122.00], ["M9", 1034.68, 160.00], ["M9", 1034.68, 166.00], ["M9", 1034.68, 172.00],
    ["M9", 1034.68, 210.00], ["M9", 1034.68, 216.00], ["M9", 1034.68, 222.00], ["M9", 1034.68, 260.00],
    ["M9", 1034.68, 266.00], ["M9", 1034.68, 272.00], ["M9", 1034.68, 310.00], ["M9", 1034.68, 316.00],
    ["M9", 1034.68, 317.68], ["M9", 1085.88, 10.88], ["M9", 1085.88, 16.00], ["M9", 1085.88, 22.00],
    ["M9", 1085.88, 60.00], ["M9", 1085.88, 66.00], ["M9", 1085.88, 72.00], ["M9", 1085.88, 110.00],
    ["M9", 1085.88, 116.00], ["M9", 1085.88, 122.00], ["M9", 1085.88, 160.00], ["M9", 1085.88, 166.00],
    ["M9", 1085.88, 172.00], ["M9", 1085.88, 210.00], ["M9", 1085.88, 216.00], ["M9", 1085.88, 222.00],
    ["M9", 1085.88, 260.00], ["M9", 1085.88, 266.00], ["M9", 1085.88, 272.00], ["M9", 1085.88, 310.00],
    ["M9", 1085.88, 316.00], ["M9", 1085.88, 317.68], ["M9", 1137.08, 10.88], ["M9", 1137.08, 16.00],
    ["M9", 1137.08, 22.00], ["M9", 1137.08, 60.00], ["M9", 1137.08, 66.00], ["M9", 1137.08, 72.00],
    ["M9", 1137.08, 110.00], ["M9", 1137.08, 116.00], ["M9", 1137.08, 122.00], ["M9", 1137.08, 160.00],
    ["M9", 1137.08, 166.00], ["M9", 1137.08, 172.00], ["M9", 1137.08, 210.00], ["M9", 1137.08, 216.00],
    ["M9", 1137.08, 222.00], ["M9", 1137.08, 260.00], ["M9", 1137.08, 266.00], ["M9", 1137.08, 272.00],
    ["M9", 1137.08, 310.00], ["M9", 1137.08, 316.00], ["M9", 1137.08, 317.68]
]
sources.VSS = [
    ["M9", 33.08, 10.00], ["M9", 33.08, 16.00], ["M9", 33.08, 22.00], ["M9", 33.08, 60.00],
    ["M9", 33.08, 66.00], ["M9", 33.08, 72.00], ["M9", 33.08, 110.00], ["M9", 33.08, 116.00],
    ["M9", 33.08, 122.00], ["M9", 33.08, 160.00], ["M9", 33.08, 166.00], ["M9", 33.08, 172.00],
    ["M9", 33.08, 210.00], ["M9", 33.08, 216.00], ["M9", 33.08, 222.00], ["M9", 33.08, 260.00],
    ["M9", 33.08, 266.00], ["M9", 33.08, 272.00], ["M9", 33.08, 310.00], ["M9", 33.08, 314.48],
    ["M9", 33.08, 314.48], ["M9", 84.28, 10.00], ["M9", 84.28, 16.00], ["M9", 84.28, 22.00],
    ["M9", 84.28, 60.00], ["M9", 84.28, 66.00], ["M9", 84.28, 72.00], ["M9", 84.28, 110.00],
    ["M9", 84.28, 116.00], ["M9", 84.28, 122.00], ["M9", 84.28, 160.00], ["M9", 84.28, 166.00],
    ["M9", 84.28, 172.00], ["M9", 84.28, 210.00], ["M9", 84.28, 216.00], ["M9", 84.28, 222.00],
    ["M9", 84.28, 260.00], ["M9", 84.28, 266.00], ["M9", 84.28, 272.00], ["M9", 84.28, 310.00],
    ["M9", 84.28, 314.48], ["M9", 84.28, 314.48], ["M9", 135.48, 10.00], ["M9", 135.48, 16.00],
    ["M9", 135.48, 22.00], ["M9", 135.48, 60.00], ["M9", 135.48, 66.00], ["M9", 135.48, 72.00],
    ["M9", 135.48, 110.00], ["M9", 135.48, 116.00], ["M9", 135.48, 122.00], ["M9", 135.48, 160.00],
    ["M9", 135.48, 166.00], ["M9", 135.48, 172.00], ["M9", 135.48, 210.00], ["M9", 135.48, 216.00],
    ["M9", 135.48, 222.00], ["M9", 135.48, 260.00], ["M9", 135.48, 266.00], ["M9", 135.48, 272.00],
    ["M9", 135.48, 310.00], ["M9", 135.48, 314.48], ["M9", 135.48, 314.48], ["M9", 186.68, 10.00],
    ["M9", 186.68, 16.00], ["M9", 186.68, 22.00], ["M9", 186.68, 60.00], ["M9", 186.68, 66.00],
    ["M9", 186.68, 72.00], ["M9", 186.68, 110.00], ["M9", 186.68, 116.00], ["M9", 186.68, 122.00],
    ["M9", 186.68, 160.00], ["M9", 186.68, 166.00], ["M9", 186.68, 172.00], ["M9", 186.68, 210.00],
    ["M9", 186.68, 216.00], ["M9", 186.68, 222.00], ["M9", 186.68, 260.00], ["M9", 186.68, 266.00],
    ["M9", 186.68, 272.00], ["M9", 186.68, 310.00], ["M9", 186.68, 314.48], ["M9", 186.68, 314.48],
    ["M9", 237.88, 10.00], ["M9", 237.88, 16.00], ["M9", 237.88, 22.00], ["M9", 237.88, 60.00],
    ["M9", 237.88, 66.00], ["M9", 237.88, 72.00], ["M9", 237.88, 110.00], ["M9", 237.88, 116.00],
    ["M9", 237.88, 122.00], ["M9", 237.88, 160.00], ["M9", 237.88, 166.00], ["M9", 237.88, 172.00],
    ["M9", 237.88, 210.00], ["M9", 237.88, 216.00], ["M9", 237.88, 222.00], ["M9", 237.88, 260.00],
    ["M9", 237.88, 266.00], ["M9", 237.88, 272.00], ["M9", 237.88, 310.00], ["M9", 237.88, 314.48],
    ["M9", 237.88, 314.48], ["M9", 289.08, 10.00], ["M9", 289.08, 16.00], ["M9", 289.08, 22.00],
    ["M9", 289.08, 60.00], ["M9", 289.08, 66.00], ["M9", 289.08, 72.00], ["M9", 289.08, 110.00],
    ["M9", 289.08, 116.00], ["M9", 289.08, 122.00], ["M9", 289.08, 160.00], ["M9", 289.08, 166.00],
    ["M9", 289.08, 172.00], ["M9", 289.08, 210.00], ["M9", 289.08, 216.00], ["M9", 289.08, 222.00],
    ["M9", 289.08, 260.00], ["M9", 289.08, 266.00], ["M9", 289.08, 272.00], ["M9", 289.08, 310.00],
    ["M9", 289.08, 314.48], ["M9", 289.08, 314.48], ["M9", 340.28, 10.00], ["M9", 340.28, 16.00],
    ["M9", 340.28, 22.00], ["M9", 340.28, 60.00], ["M9", 340.28, 66.00], ["M9", 340.28, 72.00],
    ["M9", 340.28, 110.00], ["M9", 340.28, 116.00], ["M9", 340.28, 122.00], ["M9", 340.28, 160.00],
    ["M9", 340.28, 166.00], ["M9", 340.28, 172.00], ["M9", 340.28, 210.00], ["M9", 340.28, 216.00],
    ["M9", 340.28, 222.00], ["M9", 340.28, 260.00], ["M9", 340.28, 266.00], ["M9", 340.28, 272.00],
    ["M9", 340.28, 310.00], ["M9", 340.28, 314.48], ["M9", 340.28, 314.48], ["M9", 391.48, 10.00],
    ["M9", 391.48, 16.00], ["M9", 391.48, 22.00], ["M9", 391.48, 60.00], ["M9", 391.48, 66.00],
    ["M9", 391.48, 72.00], ["M9", 391.48, 110.00], ["M9", 391.48, 116.00], ["M9", 391.48, 122.00],
    ["M9", 391.48, 160.00], ["M9", 391.48, 166.00], ["M9", 391.48, 172.00], ["M9", 391.48, 210.00],
    ["M9", 391.48, 216.00], ["M9", 391.48, 222.00], ["M9", 391.48, 260.00], ["M9", 391.48, 266.00],
    ["M9", 391.48, 272.00], ["M9", 391.48, 310.00], ["M9", 391.48, 314.48], ["M9", 391.48, 314.48],
    ["M9", 442.68, 10.00], ["M9", 442.68, 16.00], ["M9", 442.68, 22.00], ["M9", 442.68, 60.00],
    ["M9", 442.68, 66.00], ["M9", 442.68, 72.00], ["M9", 442.68, 110.00], ["M9", 442.68, 116.00],
    ["M9", 442.68, 122.00], ["M9", 442.68, 160.00], ["M9", 442.68, 166.00], ["M9", 442.68, 172.00],
    ["M9", 442.68, 210.00], ["M9", 442.68, 216.00], ["M9", 442.68, 222.00], ["M9", 442.68, 260.00],
    ["M9", 442.68, 266.00], ["M9", 442.68, 272.00], ["M9", 442.68, 310.00], ["M9", 442.68, 314.48],
    ["M9", 442.68, 314.48], ["M9", 493.88, 10.00], ["M9", 493.88, 16.00], ["M9", 493.88, 22.00],
    ["M9", 493.88, 60.00], ["M9", 493.88, 66.00], ["M9", 493.88, 72.00], ["M9", 493.88, 110.00],
    ["M9", 493.88, 116.00], ["M9", 493.88, 122.00], ["M9", 493.88, 160.00], ["M9", 493.88, 166.00],
    ["M9", 493.88, 172.00], ["M9", 493.88, 210.00], ["M9", 493.88, 216.00], ["M9", 493.88, 222.00],
    ["M9", 493.88, 260.00], ["M9", 493.88, 266.00], ["M9", 493.88, 272.00], ["M9", 493.88, 310.00],
    ["M9", 493.88, 314.48], ["M9", 493.88, 314.48], ["M9", 545.08, 10.00], ["M9", 545.08, 16.00],
    ["M9", 545.08, 22.00], ["M9", 545.08, 60.00], ["M9", 545.08, 66.00], ["M9", 545.08, 72.00],
    ["M9", 545.08, 110.00], ["M9", 545.08, 116.00], ["M9", 545.08, 122.00], ["M9", 545.08, 160.00],
    ["M9", 545.08, 166.00], ["M9", 545.08, 172.00], ["M9", 545.08, 210.00], ["M9", 545.08, 216.00],
    ["M9", 545.08, 222.00], ["M9", 545.08, 260.00], ["M9", 545.08, 266.00], ["M9", 545.08, 272.00],
    ["M9", 545.08, 310.00], ["M9", 545.08, 314.48], ["M9", 545.08, 314.48], ["M9", 596.28, 10.00],
    ["M9", 596.28, 16.00], ["M9", 596.28, 22.00], ["M9", 596.28, 60.00], ["M9", 596.28, 66.00],
    ["M9", 596.28, 72.00], ["M9", 596.28, 110.00], ["M9", 596.28, 116.00], ["M9", 596.28, 122.00],
    ["M9", 596.28, 160.00], ["M9", 596.28, 166.00], ["M9", 596.28, 172.00], ["M9", 596.28, 210.00],
    ["M9", 596.28, 216.00], ["M9", 596.28, 222.00], ["M9", 596.28, 260.00], ["M9", 596.28, 266.00],
    ["M9", 596.28, 272.00], ["M9", 596.28, 310.00], ["M9", 596.28, 314.48], ["M9", 596.28, 314.48],
    ["M9", 647.48, 10.00], ["M9", 647.48, 16.00], ["M9", 647.48, 22.00], ["M9", 647.48, 60.00],
    ["M9", 647.48, 66.00], ["M9", 647.48, 72.00], ["M9", 647.48, 110.00], ["M9", 647.48, 116.00],
    ["M9", 647.48, 122.00], ["M9", 647.48, 160.00], ["M9", 647.48, 166.00], ["M9", 647.48, 172.00],
    ["M9", 647.48, 210.00], ["M9", 647.48, 216.00], ["M9", 647.48, 222.00], ["M9", 647.48, 260.00],
    ["M9", 647.48, 266.00], ["M9", 647.48, 272.00], ["M9", 647.48, 310.00], ["M9", 647.48, 314.48],
    ["M9", 647.48, 314.48], ["M9", 698.68, 10.00], ["M9", 698.68, 16.00], ["M9", 698.68, 22.00],
    ["M9", 698.68, 60.00], ["M9", 698.68, 66.00], ["M9", 698.68, 72.00], ["M9", 698.68, 110.00],
    ["M9", 698.68, 116.00], ["M9", 698.68, 122.00], ["M9", 698.68, 160.00], ["M9", 698.68, 166.00],
    ["M9", 698.68, 172.00], ["M9", 698.68, 210.00], ["M9", 698.68, 216.00], ["M9", 698.68, 222.00],
    ["M9", 698.68, 260.00], ["M9", 698.68, 266.00], ["M9", 698.68, 272.00], ["M9", 698.68, 310.00],
    ["M9", 698.68, 314.48], ["M9", 698.68, 314.48], ["M9", 749.88, 10.00], ["M9", 749.88, 16.00],
    ["M9", 749.88, 22.00], ["M9", 749.88, 60.00], ["M9", 749.88, 66.00], ["M9", 749.88, 72.00],
    ["M9", 749.88, 110.00], ["M9", 749.88, 116.00], ["M9", 749.88, 122.00], ["M9", 749.88, 160.00],
    ["M9", 749.88, 166.00], ["M9", 749.88, 172.00], ["M9", 749.88, 210.00], ["M9", 749.88, 216.00],
    ["M9", 749.88, 222.00], ["M9", 749.88, 260.00], ["M9", 749.88, 266.00], ["M9", 749.88, 272.00],
    ["M9", 749.88, 310.00], ["M9", 749.88, 314.48], ["M9", 749.88, 314.48], ["M9", 801.08, 10.00],
    ["M9", 801.08, 16.00], ["M9", 801.08, 22.00], ["M9", 801.08, 60.00], ["M9", 801.08, 66.00],
    ["M9", 801.08, 72.00], ["M9", 801.08, 110.00], ["M9", 801.08, 116.00], ["M9", 801.08, 122.00],
    ["M9", 801.08, 160.00], ["M9", 801.08, 166.00], ["M9", 801.08, 172.00], ["M9", 801.08, 210.00],
    ["M9", 801.08, 216.00], ["M9", 801.08, 222.00], ["M9", 801.08, 260.00], ["M9", 801.08, 266.00],
    ["M9", 801.08, 272.00], ["M9", 801.08, 310.00], ["M9", 801.08, 314.48], ["M9", 801.08, 314.48],
    ["M9", 852.28, 10.00], ["M9", 852.28, 16.00], ["M9", 852.28, 22.00], ["M9", 852.28, 60.00],
    ["M9", 852.28, 66.00], ["M9", 852.28, 72.00], ["M9", 852.28, 110.00], ["M9", 852.28, 116.00],
    ["M9", 852.28, 122.00], ["M9", 852.28, 160.00], ["M9", 852.28, 166.00], ["M9", 852.28, 172.00],
    ["M9", 852.28, 210.00], ["M9", 852.28, 216.00], ["M9", 852.28, 222.00], ["M9", 852.28, 260.00],
    ["M9", 852.28, 266.00], ["M9", 852.28, 272.00], ["M9", 852.28, 310.00], ["M9", 852.28, 314.48],
    ["M9", 852.28, 314.48], ["M9", 903.48, 10.00], ["M9", 903.48, 16.00], ["M9", 903.48, 22.00],
    ["M9", 903.48, 60.00], ["M9", 903.48, 66.00], ["M9", 903.48, 72.00], ["M9", 903.48, 110.00],
    ["M9", 903.48, 116.00], ["M9", 903.48, 122.00], ["M9", 903.48, 160.00], ["M9", 903.48, 166.00],
    ["M9", 903.48, 172.00], ["M9", 903.48, 210.00], ["M9", 903.48, 216.00], ["M9", 903.48, 222.00],
    ["M9", 903.48, 260.00], ["M9", 903.48, 266.00], ["M9", 903.48, 272.00], ["M9", 903.48, 310.00],
    ["M9", 903.48, 314.48], ["M9", 903.48, 314.48], ["M9", 954.68, 10.00], ["M9", 954.68, 16.00],
    ["M9", 954.68, 22.00], ["M9", 954.68, 60.00], ["M9", 954.68, 66.00], ["M9", 954.68, 72.00],
    ["M9", 954.68, 110.00], ["M9", 954.68, 116.00], ["M9", 954.68, 122.00], ["M9", 954.68, 160.00],
    ["M9", 954.68, 166.00], ["M9", 954.68, 172.00], ["M9", 954.68, 210.00], ["M9", 954.68, 216.00],
    ["M9", 954.68, 222.00], ["M9", 954.68, 260.00], ["M9", 954.68, 266.00], ["M9", 954.68, 272.00],
    ["M9", 954.68, 310.00], ["M9", 954.68, 314.48], ["M9", 954.68, 314.48], ["M9", 1005.88, 10.00],
    ["M9", 1005.88, 16.00], ["M9", 1005.88, 22.00], ["M9", 1005.88, 60.00], ["M9", 1005.88, 66.00],
    ["M9", 1005.88, 72.00], ["M9", 1005.88, 110.00], ["M9", 1005.88, 116.00], ["M9", 1005.88, 122.00],
    ["M9", 1005.88, 160.00], ["M9", 1005.88, 166.00], ["M9", 1005.88, 172.00], ["M9", 1005.88, 210.00],
    ["M9", 1005.88, 216.00], ["M9", 1005.88, 222.00], ["M9", 1005.88, 260.00], ["M9", 1005.88, 266.00],
    ["M9", 1005.88, 272.00], ["M9", 1005.88, 310.00], ["M9", 1005.88, 314.48], ["M9", 1005.88, 314.48],
    ["M9", 1057.08, 10.00], ["M9", 1057.08, 16.00], ["M9", 1057.08, 22.00], ["M9", 1057.08, 60.00],
    ["M9", 1057.08, 66.00], ["M9", 1057.08, 72.00], ["M9", 1057.08, 110.00], ["M9", 1057.08, 116.00],
    ["M9", 1057.08, 122.00], ["M9", 1057.08, 160.00], ["M9", 1057.08, 166.00], ["M9", 1057.08, 172.00],
    ["M9", 1057.08, 210.00], ["M9", 1057.08, 216.00], ["M9", 1057.08, 222.00], ["M9", 1057.08, 260.00],
    ["M9", 1057.08, 266.00], ["M9", 1057.08, 272.00], ["M9", 1057.08, 310.00], ["M9", 1057.08, 314.48],
    ["M9", 1057.08, 314.48], ["M9", 1108.28, 10.00], ["M9", 1108.28, 16.00], ["M9", 1108.28, 22.00],
    ["M9", 1108.28, 60.00], ["M9", 1108.28, 66.00], ["M9", 1108.28, 72.00], ["M9", 1108.28, 110.00],
    ["M9", 1108.28, 116.00], ["M9", 1108.28, 122.00], ["M9", 1108.28, 160.00], ["M9", 1108.28, 166.00],
    ["M9", 1108.28, 172.00], ["M9", 1108.28, 210.00], ["M9", 1108.28, 216.00], ["M9", 1108.28, 222.00],
    ["M9", 1108.28, 260.00], ["M9", 1108.28, 266.00], ["M9", 1108.28, 272.00], ["M9", 1108.28, 310.00],
    ["M9", 1108.28, 314.48], ["M9", 1108.28, 314.48], ["M9", 1159.48, 10.00], ["M9", 1159.48, 16.00],
    ["M9", 1159.48, 22.00], ["M9", 1159.48, 60.00], ["M9", 1159.48, 66.00], ["M9", 1159.48, 72.00],
    ["M9", 1159.48, 110.00], ["M9", 1159.48, 116.00], ["M9", 1159.48, 122.00], ["M9", 1159.48, 160.00],
    ["M9", 1159.48, 166.00], ["M9", 1159.48, 172.00], ["M9", 1159.48, 210.00], ["M9", 1159.48, 216.00],
    ["M9", 1159.48, 222.00], ["M9", 1159.48, 260.00], ["M9", 1159.48, 266.00], ["M9", 1159.48, 272.00],
    ["M9", 1159.48, 310.00], ["M9", 1159.48, 314.48], ["M9", 1159.48, 314.48]
]

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]",
    "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]",
    "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
    "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]",
    "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]",
    "csr_wdata[30]", "csr_wdata[31]"]
reason = "the interface note ignores address bits 1:0, and CTRL, the only writable register, holds bits 1:0 alone"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.ack_q", "u_csr.busy_q", "u_csr.ctrl_q"]
reason = "counter-read acknowledge into csr_clk, counter-read request and the two CTRL bits into core_clk, each by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_q"]
reason = "asynchronous core reset pin, synchronized on both edges by two plain flops"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.first_q"]
reason = "asynchronous fabric reset pin, synchronized on both edges by two plain flops"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_csr_reset_sync.first_q"]
reason = "asynchronous register-port reset pin, synchronized on both edges by two plain flops"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_q"]
to = ["u_csr.rdata_q"]
reason = "the snapshot holds while the acknowledge is high, and the register side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_csr.address_q"]
to = ["u_counters.ack_q", "u_counters.snapshot_q", "u_counters.u_snapshot_gate.u_icg.ENA"]
reason = "the counter address holds while the request is high, and the core side uses it only after the synchronized request"

[[macro]]
name = "grf_eu"
lef = "build/grf_eu/abstract/grf_eu.lef"
gds = "build/grf_eu/7_eco.gds"
lib = { slow = "build/grf_eu/abstract/grf_eu_SS.lib", typical = "build/grf_eu/abstract/grf_eu_TT.lib", fast = "build/grf_eu/abstract/grf_eu_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 8 to 11 are stitched after the first placement"
