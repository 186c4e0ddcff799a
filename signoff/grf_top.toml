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
