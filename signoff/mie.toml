include = "signoff/mie.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/mie/synth/mie.v"
odb = "build/mie/eco/eco.odb"
gds = "build/mie/eco/eco.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mie_shift.sdc"]


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the clock gates' test enable is held off in functional mode"

# budgets the specification leaves to the block: resets and scan ports in
# functional mode take half a clk_core period, and in scan shift every port
# takes half the 200 MHz tester period
[[timing.port]]
name = ["rst_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 186.299
max = 186.301

[[goal]]
figure = "die_height_um"
min = 133.379
max = 133.381
