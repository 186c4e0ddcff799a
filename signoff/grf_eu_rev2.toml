include = "signoff/grf_eu.limits.toml"
design = "designs/grf_eu.json"

# The clock audit of the routed partition (90,000 cells and 600,000 fillers) ran past its hour on a
# loaded machine.
patience = 8

[files]
synth = "build/grf_eu/1_synth.v"
def = "build/rev2/grf_eu/7_eco.def"
gds = "build/rev2/grf_eu/7_eco.gds"

# The second revision lays out the base's netlist again in a shorter outline. Only sizes and buffers may
# change, and the north pins come down with the edge, so their order is kept but not their shapes.
[frozen]
start = "build/grf_eu/7_eco.def"
keep = ["ports", "logic", "pin_order"]
reason = "the shorter outline of the second revision, built from the base's frozen netlist"

[[mode]]
name = "func"
sdc = ["constraints/grf_eu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grf_eu.shift.sdc"]

# The partition registers every port within 20 um of its pin and leaves 70% of the cycle to the top.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["disp_data[5]", "disp_data[95]", "res_info[23]"]
reason = "reserved bits of the instruction word and the result info, which the interface note says are ignored"

[[goal]]
figure = "die_area_um2"         # outline at 57% starting utilization (188.784 x 217.89 um)
max = 41140
