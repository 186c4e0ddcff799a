include = "signoff/grf_top.limits.toml"
design = "designs/grf_top.json"

[files]
synth = "build/grf_top/1_synth.v"
def = "build/grf_top/6_final.def"
gds = "build/grf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grf_top.shift.sdc"]

# BUMPS
# Each rail's bumps stand 51.2 um apart across the die, on every other M9 strap of the rail, and 50 um apart
# along it, staggered against the other rail's. A 16 um pad feeds its strap at three points.
[power]
sources.VDD = [
    ["M9", 10.68, 24.0], ["M9", 10.68, 30.0], ["M9", 10.68, 36.0], ["M9", 10.68, 74.0], ["M9", 10.68, 80.0],
    ["M9", 10.68, 86.0], ["M9", 10.68, 124.0], ["M9", 10.68, 130.0], ["M9", 10.68, 136.0],
    ["M9", 10.68, 174.0], ["M9", 10.68, 180.0], ["M9", 10.68, 186.0], ["M9", 10.68, 224.0],
    ["M9", 10.68, 230.0], ["M9", 10.68, 236.0], ["M9", 10.68, 274.0], ["M9", 10.68, 280.0],
    ["M9", 10.68, 286.0], ["M9", 61.88, 24.0], ["M9", 61.88, 30.0], ["M9", 61.88, 36.0], ["M9", 61.88, 74.0],
    ["M9", 61.88, 80.0], ["M9", 61.88, 86.0], ["M9", 61.88, 124.0], ["M9", 61.88, 130.0], ["M9", 61.88, 136.0],
    ["M9", 61.88, 174.0], ["M9", 61.88, 180.0], ["M9", 61.88, 186.0], ["M9", 61.88, 224.0],
    ["M9", 61.88, 230.0], ["M9", 61.88, 236.0], ["M9", 61.88, 274.0], ["M9", 61.88, 280.0],
    ["M9", 61.88, 286.0], ["M9", 113.08, 24.0], ["M9", 113.08, 30.0], ["M9", 113.08, 36.0],
    ["M9", 113.08, 74.0], ["M9", 113.08, 80.0], ["M9", 113.08, 86.0], ["M9", 113.08, 124.0],
    ["M9", 113.08, 130.0], ["M9", 113.08, 136.0], ["M9", 113.08, 174.0], ["M9", 113.08, 180.0],
    ["M9", 113.08, 186.0], ["M9", 113.08, 224.0], ["M9", 113.08, 230.0], ["M9", 113.08, 236.0],
    ["M9", 113.08, 274.0], ["M9", 113.08, 280.0], ["M9", 113.08, 286.0], ["M9", 164.28, 24.0],
    ["M9", 164.28, 30.0], ["M9", 164.28, 36.0], ["M9", 164.28, 74.0], ["M9", 164.28, 80.0],
    ["M9", 164.28, 86.0], ["M9", 164.28, 124.0], ["M9", 164.28, 130.0], ["M9", 164.28, 136.0],
    ["M9", 164.28, 174.0], ["M9", 164.28, 180.0], ["M9", 164.28, 186.0], ["M9", 164.28, 224.0],
    ["M9", 164.28, 230.0], ["M9", 164.28, 236.0], ["M9", 164.28, 274.0], ["M9", 164.28, 280.0],
    ["M9", 164.28, 286.0], ["M9", 215.48, 24.0], ["M9", 215.48, 30.0], ["M9", 215.48, 36.0],
    ["M9", 215.48, 74.0], ["M9", 215.48, 80.0], ["M9", 215.48, 86.0], ["M9", 215.48, 124.0],
    ["M9", 215.48, 130.0], ["M9", 215.48, 136.0], ["M9", 215.48, 174.0], ["M9", 215.48, 180.0],
    ["M9", 215.48, 186.0], ["M9", 215.48, 224.0], ["M9", 215.48, 230.0], ["M9", 215.48, 236.0],
    ["M9", 215.48, 274.0], ["M9", 215.48, 280.0], ["M9", 215.48, 286.0], ["M9", 266.68, 24.0],
    ["M9", 266.68, 30.0], ["M9", 266.68, 36.0], ["M9", 266.68, 74.0], ["M9", 266.68, 80.0],
    ["M9", 266.68, 86.0], ["M9", 266.68, 124.0], ["M9", 266.68, 130.0], ["M9", 266.68, 136.0],
    ["M9", 266.68, 174.0], ["M9", 266.68, 180.0], ["M9", 266.68, 186.0], ["M9", 266.68, 224.0],
    ["M9", 266.68, 230.0], ["M9", 266.68, 236.0], ["M9", 266.68, 274.0], ["M9", 266.68, 280.0],
    ["M9", 266.68, 286.0], ["M9", 317.88, 24.0], ["M9", 317.88, 30.0], ["M9", 317.88, 36.0],
    ["M9", 317.88, 74.0], ["M9", 317.88, 80.0], ["M9", 317.88, 86.0], ["M9", 317.88, 124.0],
    ["M9", 317.88, 130.0], ["M9", 317.88, 136.0], ["M9", 317.88, 174.0], ["M9", 317.88, 180.0],
    ["M9", 317.88, 186.0], ["M9", 317.88, 224.0], ["M9", 317.88, 230.0], ["M9", 317.88, 236.0],
    ["M9", 317.88, 274.0], ["M9", 317.88, 280.0], ["M9", 317.88, 286.0], ["M9", 369.08, 24.0],
    ["M9", 369.08, 30.0], ["M9", 369.08, 36.0], ["M9", 369.08, 74.0], ["M9", 369.08, 80.0],
    ["M9", 369.08, 86.0], ["M9", 369.08, 124.0], ["M9", 369.08, 130.0], ["M9", 369.08, 136.0],
    ["M9", 369.08, 174.0], ["M9", 369.08, 180.0], ["M9", 369.08, 186.0], ["M9", 369.08, 224.0],
    ["M9", 369.08, 230.0], ["M9", 369.08, 236.0], ["M9", 369.08, 274.0], ["M9", 369.08, 280.0],
    ["M9", 369.08, 286.0], ["M9", 420.28, 24.0], ["M9", 420.28, 30.0], ["M9", 420.28, 36.0],
    ["M9", 420.28, 74.0], ["M9", 420.28, 80.0], ["M9", 420.28, 86.0], ["M9", 420.28, 124.0],
    ["M9", 420.28, 130.0], ["M9", 420.28, 136.0], ["M9", 420.28, 174.0], ["M9", 420.28, 180.0],
    ["M9", 420.28, 186.0], ["M9", 420.28, 224.0], ["M9", 420.28, 230.0], ["M9", 420.28, 236.0],
    ["M9", 420.28, 274.0], ["M9", 420.28, 280.0], ["M9", 420.28, 286.0], ["M9", 471.48, 24.0],
    ["M9", 471.48, 30.0], ["M9", 471.48, 36.0], ["M9", 471.48, 74.0], ["M9", 471.48, 80.0],
    ["M9", 471.48, 86.0], ["M9", 471.48, 124.0], ["M9", 471.48, 130.0], ["M9", 471.48, 136.0],
    ["M9", 471.48, 174.0], ["M9", 471.48, 180.0], ["M9", 471.48, 186.0], ["M9", 471.48, 224.0],
    ["M9", 471.48, 230.0], ["M9", 471.48, 236.0], ["M9", 471.48, 274.0], ["M9", 471.48, 280.0],
    ["M9", 471.48, 286.0], ["M9", 522.68, 24.0], ["M9", 522.68, 30.0], ["M9", 522.68, 36.0],
    ["M9", 522.68, 74.0], ["M9", 522.68, 80.0], ["M9", 522.68, 86.0], ["M9", 522.68, 124.0],
    ["M9", 522.68, 130.0], ["M9", 522.68, 136.0], ["M9", 522.68, 174.0], ["M9", 522.68, 180.0],
    ["M9", 522.68, 186.0], ["M9", 522.68, 224.0], ["M9", 522.68, 230.0], ["M9", 522.68, 236.0],
    ["M9", 522.68, 274.0], ["M9", 522.68, 280.0], ["M9", 522.68, 286.0], ["M9", 573.88, 24.0],
    ["M9", 573.88, 30.0], ["M9", 573.88, 36.0], ["M9", 573.88, 74.0], ["M9", 573.88, 80.0],
    ["M9", 573.88, 86.0], ["M9", 573.88, 124.0], ["M9", 573.88, 130.0], ["M9", 573.88, 136.0],
    ["M9", 573.88, 174.0], ["M9", 573.88, 180.0], ["M9", 573.88, 186.0], ["M9", 573.88, 224.0],
    ["M9", 573.88, 230.0], ["M9", 573.88, 236.0], ["M9", 573.88, 274.0], ["M9", 573.88, 280.0],
    ["M9", 573.88, 286.0], ["M9", 625.08, 24.0], ["M9", 625.08, 30.0], ["M9", 625.08, 36.0],
    ["M9", 625.08, 74.0], ["M9", 625.08, 80.0], ["M9", 625.08, 86.0], ["M9", 625.08, 124.0],
    ["M9", 625.08, 130.0], ["M9", 625.08, 136.0], ["M9", 625.08, 174.0], ["M9", 625.08, 180.0],
    ["M9", 625.08, 186.0], ["M9", 625.08, 224.0], ["M9", 625.08, 230.0], ["M9", 625.08, 236.0],
    ["M9", 625.08, 274.0], ["M9", 625.08, 280.0], ["M9", 625.08, 286.0], ["M9", 676.28, 24.0],
    ["M9", 676.28, 30.0], ["M9", 676.28, 36.0], ["M9", 676.28, 74.0], ["M9", 676.28, 80.0],
    ["M9", 676.28, 86.0], ["M9", 676.28, 124.0], ["M9", 676.28, 130.0], ["M9", 676.28, 136.0],
    ["M9", 676.28, 174.0], ["M9", 676.28, 180.0], ["M9", 676.28, 186.0], ["M9", 676.28, 224.0],
    ["M9", 676.28, 230.0], ["M9", 676.28, 236.0], ["M9", 676.28, 274.0], ["M9", 676.28, 280.0],
    ["M9", 676.28, 286.0], ["M9", 727.48, 24.0], ["M9", 727.48, 30.0], ["M9", 727.48, 36.0],
    ["M9", 727.48, 74.0], ["M9", 727.48, 80.0], ["M9", 727.48, 86.0], ["M9", 727.48, 124.0],
    ["M9", 727.48, 130.0], ["M9", 727.48, 136.0], ["M9", 727.48, 174.0], ["M9", 727.48, 180.0],
    ["M9", 727.48, 186.0], ["M9", 727.48, 224.0], ["M9", 727.48, 230.0], ["M9", 727.48, 236.0],
    ["M9", 727.48, 274.0], ["M9", 727.48, 280.0], ["M9", 727.48, 286.0], ["M9", 778.68, 24.0],
    ["M9", 778.68, 30.0], ["M9", 778.68, 36.0], ["M9", 778.68, 74.0], ["M9", 778.68, 80.0],
    ["M9", 778.68, 86.0], ["M9", 778.68, 124.0], ["M9", 778.68, 130.0], ["M9", 778.68, 136.0],
    ["M9", 778.68, 174.0], ["M9", 778.68, 180.0], ["M9", 778.68, 186.0], ["M9", 778.68, 224.0],
    ["M9", 778.68, 230.0], ["M9", 778.68, 236.0], ["M9", 778.68, 274.0], ["M9", 778.68, 280.0],
    ["M9", 778.68, 286.0], ["M9", 829.88, 24.0], ["M9", 829.88, 30.0], ["M9", 829.88, 36.0],
    ["M9", 829.88, 74.0], ["M9", 829.88, 80.0], ["M9", 829.88, 86.0], ["M9", 829.88, 124.0],
    ["M9", 829.88, 130.0], ["M9", 829.88, 136.0], ["M9", 829.88, 174.0], ["M9", 829.88, 180.0],
    ["M9", 829.88, 186.0], ["M9", 829.88, 224.0], ["M9", 829.88, 230.0], ["M9", 829.88, 236.0],
    ["M9", 829.88, 274.0], ["M9", 829.88, 280.0], ["M9", 829.88, 286.0], ["M9", 881.08, 24.0],
    ["M9", 881.08, 30.0], ["M9", 881.08, 36.0], ["M9", 881.08, 74.0], ["M9", 881.08, 80.0],
    ["M9", 881.08, 86.0], ["M9", 881.08, 124.0], ["M9", 881.08, 130.0], ["M9", 881.08, 136.0],
    ["M9", 881.08, 174.0], ["M9", 881.08, 180.0], ["M9", 881.08, 186.0], ["M9", 881.08, 224.0],
    ["M9", 881.08, 230.0], ["M9", 881.08, 236.0], ["M9", 881.08, 274.0], ["M9", 881.08, 280.0],
    ["M9", 881.08, 286.0], ["M9", 932.28, 24.0], ["M9", 932.28, 30.0], ["M9", 932.28, 36.0],
    ["M9", 932.28, 74.0], ["M9", 932.28, 80.0], ["M9", 932.28, 86.0], ["M9", 932.28, 124.0],
    ["M9", 932.28, 130.0], ["M9", 932.28, 136.0], ["M9", 932.28, 174.0], ["M9", 932.28, 180.0],
    ["M9", 932.28, 186.0], ["M9", 932.28, 224.0], ["M9", 932.28, 230.0], ["M9", 932.28, 236.0],
    ["M9", 932.28, 274.0], ["M9", 932.28, 280.0], ["M9", 932.28, 286.0], ["M9", 983.48, 24.0],
    ["M9", 983.48, 30.0], ["M9", 983.48, 36.0], ["M9", 983.48, 74.0], ["M9", 983.48, 80.0],
    ["M9", 983.48, 86.0], ["M9", 983.48, 124.0], ["M9", 983.48, 130.0], ["M9", 983.48, 136.0],
    ["M9", 983.48, 174.0], ["M9", 983.48, 180.0], ["M9", 983.48, 186.0], ["M9", 983.48, 224.0],
    ["M9", 983.48, 230.0], ["M9", 983.48, 236.0], ["M9", 983.48, 274.0], ["M9", 983.48, 280.0],
    ["M9", 983.48, 286.0], ["M9", 1034.68, 24.0], ["M9", 1034.68, 30.0], ["M9", 1034.68, 36.0],
    ["M9", 1034.68, 74.0], ["M9", 1034.68, 80.0], ["M9", 1034.68, 86.0], ["M9", 1034.68, 124.0],
    ["M9", 1034.68, 130.0], ["M9", 1034.68, 136.0], ["M9", 1034.68, 174.0], ["M9", 1034.68, 180.0],
    ["M9", 1034.68, 186.0], ["M9", 1034.68, 224.0], ["M9", 1034.68, 230.0], ["M9", 1034.68, 236.0],
    ["M9", 1034.68, 274.0], ["M9", 1034.68, 280.0], ["M9", 1034.68, 286.0], ["M9", 1085.88, 24.0],
    ["M9", 1085.88, 30.0], ["M9", 1085.88, 36.0], ["M9", 1085.88, 74.0], ["M9", 1085.88, 80.0],
    ["M9", 1085.88, 86.0], ["M9", 1085.88, 124.0], ["M9", 1085.88, 130.0], ["M9", 1085.88, 136.0],
    ["M9", 1085.88, 174.0], ["M9", 1085.88, 180.0], ["M9", 1085.88, 186.0], ["M9", 1085.88, 224.0],
    ["M9", 1085.88, 230.0], ["M9", 1085.88, 236.0], ["M9", 1085.88, 274.0], ["M9", 1085.88, 280.0],
    ["M9", 1085.88, 286.0], ["M9", 1137.08, 24.0], ["M9", 1137.08, 30.0], ["M9", 1137.08, 36.0],
    ["M9", 1137.08, 74.0], ["M9", 1137.08, 80.0], ["M9", 1137.08, 86.0], ["M9", 1137.08, 124.0],
    ["M9", 1137.08, 130.0], ["M9", 1137.08, 136.0], ["M9", 1137.08, 174.0], ["M9", 1137.08, 180.0],
    ["M9", 1137.08, 186.0], ["M9", 1137.08, 224.0], ["M9", 1137.08, 230.0], ["M9", 1137.08, 236.0],
    ["M9", 1137.08, 274.0], ["M9", 1137.08, 280.0], ["M9", 1137.08, 286.0]
]
sources.VSS = [
    ["M9", 33.08, 49.0], ["M9", 33.08, 55.0], ["M9", 33.08, 61.0], ["M9", 33.08, 99.0], ["M9", 33.08, 105.0],
    ["M9", 33.08, 111.0], ["M9", 33.08, 149.0], ["M9", 33.08, 155.0], ["M9", 33.08, 161.0],
    ["M9", 33.08, 199.0], ["M9", 33.08, 205.0], ["M9", 33.08, 211.0], ["M9", 33.08, 249.0],
    ["M9", 33.08, 255.0], ["M9", 33.08, 261.0], ["M9", 33.08, 299.0], ["M9", 33.08, 305.0],
    ["M9", 33.08, 311.0], ["M9", 84.28, 49.0], ["M9", 84.28, 55.0], ["M9", 84.28, 61.0], ["M9", 84.28, 99.0],
    ["M9", 84.28, 105.0], ["M9", 84.28, 111.0], ["M9", 84.28, 149.0], ["M9", 84.28, 155.0],
    ["M9", 84.28, 161.0], ["M9", 84.28, 199.0], ["M9", 84.28, 205.0], ["M9", 84.28, 211.0],
    ["M9", 84.28, 249.0], ["M9", 84.28, 255.0], ["M9", 84.28, 261.0], ["M9", 84.28, 299.0],
    ["M9", 84.28, 305.0], ["M9", 84.28, 311.0], ["M9", 135.48, 49.0], ["M9", 135.48, 55.0],
    ["M9", 135.48, 61.0], ["M9", 135.48, 99.0], ["M9", 135.48, 105.0], ["M9", 135.48, 111.0],
    ["M9", 135.48, 149.0], ["M9", 135.48, 155.0], ["M9", 135.48, 161.0], ["M9", 135.48, 199.0],
    ["M9", 135.48, 205.0], ["M9", 135.48, 211.0], ["M9", 135.48, 249.0], ["M9", 135.48, 255.0],
    ["M9", 135.48, 261.0], ["M9", 135.48, 299.0], ["M9", 135.48, 305.0], ["M9", 135.48, 311.0],
    ["M9", 186.68, 49.0], ["M9", 186.68, 55.0], ["M9", 186.68, 61.0], ["M9", 186.68, 99.0],
    ["M9", 186.68, 105.0], ["M9", 186.68, 111.0], ["M9", 186.68, 149.0], ["M9", 186.68, 155.0],
    ["M9", 186.68, 161.0], ["M9", 186.68, 199.0], ["M9", 186.68, 205.0], ["M9", 186.68, 211.0],
    ["M9", 186.68, 249.0], ["M9", 186.68, 255.0], ["M9", 186.68, 261.0], ["M9", 186.68, 299.0],
    ["M9", 186.68, 305.0], ["M9", 186.68, 311.0], ["M9", 237.88, 49.0], ["M9", 237.88, 55.0],
    ["M9", 237.88, 61.0], ["M9", 237.88, 99.0], ["M9", 237.88, 105.0], ["M9", 237.88, 111.0],
    ["M9", 237.88, 149.0], ["M9", 237.88, 155.0], ["M9", 237.88, 161.0], ["M9", 237.88, 199.0],
    ["M9", 237.88, 205.0], ["M9", 237.88, 211.0], ["M9", 237.88, 249.0], ["M9", 237.88, 255.0],
    ["M9", 237.88, 261.0], ["M9", 237.88, 299.0], ["M9", 237.88, 305.0], ["M9", 237.88, 311.0],
    ["M9", 289.08, 49.0], ["M9", 289.08, 55.0], ["M9", 289.08, 61.0], ["M9", 289.08, 99.0],
    ["M9", 289.08, 105.0], ["M9", 289.08, 111.0], ["M9", 289.08, 149.0], ["M9", 289.08, 155.0],
    ["M9", 289.08, 161.0], ["M9", 289.08, 199.0], ["M9", 289.08, 205.0], ["M9", 289.08, 211.0],
    ["M9", 289.08, 249.0], ["M9", 289.08, 255.0], ["M9", 289.08, 261.0], ["M9", 289.08, 299.0],
    ["M9", 289.08, 305.0], ["M9", 289.08, 311.0], ["M9", 340.28, 49.0], ["M9", 340.28, 55.0],
    ["M9", 340.28, 61.0], ["M9", 340.28, 99.0], ["M9", 340.28, 105.0], ["M9", 340.28, 111.0],
    ["M9", 340.28, 149.0], ["M9", 340.28, 155.0], ["M9", 340.28, 161.0], ["M9", 340.28, 199.0],
    ["M9", 340.28, 205.0], ["M9", 340.28, 211.0], ["M9", 340.28, 249.0], ["M9", 340.28, 255.0],
    ["M9", 340.28, 261.0], ["M9", 340.28, 299.0], ["M9", 340.28, 305.0], ["M9", 340.28, 311.0],
    ["M9", 391.48, 49.0], ["M9", 391.48, 55.0], ["M9", 391.48, 61.0], ["M9", 391.48, 99.0],
    ["M9", 391.48, 105.0], ["M9", 391.48, 111.0], ["M9", 391.48, 149.0], ["M9", 391.48, 155.0],
    ["M9", 391.48, 161.0], ["M9", 391.48, 199.0], ["M9", 391.48, 205.0], ["M9", 391.48, 211.0],
    ["M9", 391.48, 249.0], ["M9", 391.48, 255.0], ["M9", 391.48, 261.0], ["M9", 391.48, 299.0],
    ["M9", 391.48, 305.0], ["M9", 391.48, 311.0], ["M9", 442.68, 49.0], ["M9", 442.68, 55.0],
    ["M9", 442.68, 61.0], ["M9", 442.68, 99.0], ["M9", 442.68, 105.0], ["M9", 442.68, 111.0],
    ["M9", 442.68, 149.0], ["M9", 442.68, 155.0], ["M9", 442.68, 161.0], ["M9", 442.68, 199.0],
    ["M9", 442.68, 205.0], ["M9", 442.68, 211.0], ["M9", 442.68, 249.0], ["M9", 442.68, 255.0],
    ["M9", 442.68, 261.0], ["M9", 442.68, 299.0], ["M9", 442.68, 305.0], ["M9", 442.68, 311.0],
    ["M9", 493.88, 49.0], ["M9", 493.88, 55.0], ["M9", 493.88, 61.0], ["M9", 493.88, 99.0],
    ["M9", 493.88, 105.0], ["M9", 493.88, 111.0], ["M9", 493.88, 149.0], ["M9", 493.88, 155.0],
    ["M9", 493.88, 161.0], ["M9", 493.88, 199.0], ["M9", 493.88, 205.0], ["M9", 493.88, 211.0],
    ["M9", 493.88, 249.0], ["M9", 493.88, 255.0], ["M9", 493.88, 261.0], ["M9", 493.88, 299.0],
    ["M9", 493.88, 305.0], ["M9", 493.88, 311.0], ["M9", 545.08, 49.0], ["M9", 545.08, 55.0],
    ["M9", 545.08, 61.0], ["M9", 545.08, 99.0], ["M9", 545.08, 105.0], ["M9", 545.08, 111.0],
    ["M9", 545.08, 149.0], ["M9", 545.08, 155.0], ["M9", 545.08, 161.0], ["M9", 545.08, 199.0],
    ["M9", 545.08, 205.0], ["M9", 545.08, 211.0], ["M9", 545.08, 249.0], ["M9", 545.08, 255.0],
    ["M9", 545.08, 261.0], ["M9", 545.08, 299.0], ["M9", 545.08, 305.0], ["M9", 545.08, 311.0],
    ["M9", 596.28, 49.0], ["M9", 596.28, 55.0], ["M9", 596.28, 61.0], ["M9", 596.28, 99.0],
    ["M9", 596.28, 105.0], ["M9", 596.28, 111.0], ["M9", 596.28, 149.0], ["M9", 596.28, 155.0],
    ["M9", 596.28, 161.0], ["M9", 596.28, 199.0], ["M9", 596.28, 205.0], ["M9", 596.28, 211.0],
    ["M9", 596.28, 249.0], ["M9", 596.28, 255.0], ["M9", 596.28, 261.0], ["M9", 596.28, 299.0],
    ["M9", 596.28, 305.0], ["M9", 596.28, 311.0], ["M9", 647.48, 49.0], ["M9", 647.48, 55.0],
    ["M9", 647.48, 61.0], ["M9", 647.48, 99.0], ["M9", 647.48, 105.0], ["M9", 647.48, 111.0],
    ["M9", 647.48, 149.0], ["M9", 647.48, 155.0], ["M9", 647.48, 161.0], ["M9", 647.48, 199.0],
    ["M9", 647.48, 205.0], ["M9", 647.48, 211.0], ["M9", 647.48, 249.0], ["M9", 647.48, 255.0],
    ["M9", 647.48, 261.0], ["M9", 647.48, 299.0], ["M9", 647.48, 305.0], ["M9", 647.48, 311.0],
    ["M9", 698.68, 49.0], ["M9", 698.68, 55.0], ["M9", 698.68, 61.0], ["M9", 698.68, 99.0],
    ["M9", 698.68, 105.0], ["M9", 698.68, 111.0], ["M9", 698.68, 149.0], ["M9", 698.68, 155.0],
    ["M9", 698.68, 161.0], ["M9", 698.68, 199.0], ["M9", 698.68, 205.0], ["M9", 698.68, 211.0],
    ["M9", 698.68, 249.0], ["M9", 698.68, 255.0], ["M9", 698.68, 261.0], ["M9", 698.68, 299.0],
    ["M9", 698.68, 305.0], ["M9", 698.68, 311.0], ["M9", 749.88, 49.0], ["M9", 749.88, 55.0],
    ["M9", 749.88, 61.0], ["M9", 749.88, 99.0], ["M9", 749.88, 105.0], ["M9", 749.88, 111.0],
    ["M9", 749.88, 149.0], ["M9", 749.88, 155.0], ["M9", 749.88, 161.0], ["M9", 749.88, 199.0],
    ["M9", 749.88, 205.0], ["M9", 749.88, 211.0], ["M9", 749.88, 249.0], ["M9", 749.88, 255.0],
    ["M9", 749.88, 261.0], ["M9", 749.88, 299.0], ["M9", 749.88, 305.0], ["M9", 749.88, 311.0],
    ["M9", 801.08, 49.0], ["M9", 801.08, 55.0], ["M9", 801.08, 61.0], ["M9", 801.08, 99.0],
    ["M9", 801.08, 105.0], ["M9", 801.08, 111.0], ["M9", 801.08, 149.0], ["M9", 801.08, 155.0],
    ["M9", 801.08, 161.0], ["M9", 801.08, 199.0], ["M9", 801.08, 205.0], ["M9", 801.08, 211.0],
    ["M9", 801.08, 249.0], ["M9", 801.08, 255.0], ["M9", 801.08, 261.0], ["M9", 801.08, 299.0],
    ["M9", 801.08, 305.0], ["M9", 801.08, 311.0], ["M9", 852.28, 49.0], ["M9", 852.28, 55.0],
    ["M9", 852.28, 61.0], ["M9", 852.28, 99.0], ["M9", 852.28, 105.0], ["M9", 852.28, 111.0],
    ["M9", 852.28, 149.0], ["M9", 852.28, 155.0], ["M9", 852.28, 161.0], ["M9", 852.28, 199.0],
    ["M9", 852.28, 205.0], ["M9", 852.28, 211.0], ["M9", 852.28, 249.0], ["M9", 852.28, 255.0],
    ["M9", 852.28, 261.0], ["M9", 852.28, 299.0], ["M9", 852.28, 305.0], ["M9", 852.28, 311.0],
    ["M9", 903.48, 49.0], ["M9", 903.48, 55.0], ["M9", 903.48, 61.0], ["M9", 903.48, 99.0],
    ["M9", 903.48, 105.0], ["M9", 903.48, 111.0], ["M9", 903.48, 149.0], ["M9", 903.48, 155.0],
    ["M9", 903.48, 161.0], ["M9", 903.48, 199.0], ["M9", 903.48, 205.0], ["M9", 903.48, 211.0],
    ["M9", 903.48, 249.0], ["M9", 903.48, 255.0], ["M9", 903.48, 261.0], ["M9", 903.48, 299.0],
    ["M9", 903.48, 305.0], ["M9", 903.48, 311.0], ["M9", 954.68, 49.0], ["M9", 954.68, 55.0],
    ["M9", 954.68, 61.0], ["M9", 954.68, 99.0], ["M9", 954.68, 105.0], ["M9", 954.68, 111.0],
    ["M9", 954.68, 149.0], ["M9", 954.68, 155.0], ["M9", 954.68, 161.0], ["M9", 954.68, 199.0],
    ["M9", 954.68, 205.0], ["M9", 954.68, 211.0], ["M9", 954.68, 249.0], ["M9", 954.68, 255.0],
    ["M9", 954.68, 261.0], ["M9", 954.68, 299.0], ["M9", 954.68, 305.0], ["M9", 954.68, 311.0],
    ["M9", 1005.88, 49.0], ["M9", 1005.88, 55.0], ["M9", 1005.88, 61.0], ["M9", 1005.88, 99.0],
    ["M9", 1005.88, 105.0], ["M9", 1005.88, 111.0], ["M9", 1005.88, 149.0], ["M9", 1005.88, 155.0],
    ["M9", 1005.88, 161.0], ["M9", 1005.88, 199.0], ["M9", 1005.88, 205.0], ["M9", 1005.88, 211.0],
    ["M9", 1005.88, 249.0], ["M9", 1005.88, 255.0], ["M9", 1005.88, 261.0], ["M9", 1005.88, 299.0],
    ["M9", 1005.88, 305.0], ["M9", 1005.88, 311.0], ["M9", 1057.08, 49.0], ["M9", 1057.08, 55.0],
    ["M9", 1057.08, 61.0], ["M9", 1057.08, 99.0], ["M9", 1057.08, 105.0], ["M9", 1057.08, 111.0],
    ["M9", 1057.08, 149.0], ["M9", 1057.08, 155.0], ["M9", 1057.08, 161.0], ["M9", 1057.08, 199.0],
    ["M9", 1057.08, 205.0], ["M9", 1057.08, 211.0], ["M9", 1057.08, 249.0], ["M9", 1057.08, 255.0],
    ["M9", 1057.08, 261.0], ["M9", 1057.08, 299.0], ["M9", 1057.08, 305.0], ["M9", 1057.08, 311.0],
    ["M9", 1108.28, 49.0], ["M9", 1108.28, 55.0], ["M9", 1108.28, 61.0], ["M9", 1108.28, 99.0],
    ["M9", 1108.28, 105.0], ["M9", 1108.28, 111.0], ["M9", 1108.28, 149.0], ["M9", 1108.28, 155.0],
    ["M9", 1108.28, 161.0], ["M9", 1108.28, 199.0], ["M9", 1108.28, 205.0], ["M9", 1108.28, 211.0],
    ["M9", 1108.28, 249.0], ["M9", 1108.28, 255.0], ["M9", 1108.28, 261.0], ["M9", 1108.28, 299.0],
    ["M9", 1108.28, 305.0], ["M9", 1108.28, 311.0], ["M9", 1159.48, 49.0], ["M9", 1159.48, 55.0],
    ["M9", 1159.48, 61.0], ["M9", 1159.48, 99.0], ["M9", 1159.48, 105.0], ["M9", 1159.48, 111.0],
    ["M9", 1159.48, 149.0], ["M9", 1159.48, 155.0], ["M9", 1159.48, 161.0], ["M9", 1159.48, 199.0],
    ["M9", 1159.48, 205.0], ["M9", 1159.48, 211.0], ["M9", 1159.48, 249.0], ["M9", 1159.48, 255.0],
    ["M9", 1159.48, 261.0], ["M9", 1159.48, 299.0], ["M9", 1159.48, 305.0], ["M9", 1159.48, 311.0]
]

[[macro]]
name = "grf_eu"
lef = "build/grf_eu/abstract/grf_eu.lef"
gds = "build/grf_eu/6_final.gds"
lib = { slow = "build/grf_eu/abstract/grf_eu_SS.lib", typical = "build/grf_eu/abstract/grf_eu_TT.lib", fast = "build/grf_eu/abstract/grf_eu_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 8 to 11 are stitched after the first placement"
