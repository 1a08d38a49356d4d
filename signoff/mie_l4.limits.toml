kind = "block"
kit = "asap7"

# twice the four-lane estimate of about 56,000 cells (lane count trial)
cells = 112000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, for power and static IR drop
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.5 }

# functional clocks: clk_cfg comes from the same divider at half rate
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# port budgets in functional mode
[[timing.port]]
name = ["l2_req_*", "l2_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name = ["cph_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["mdc_*"]
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained sectors per thousand cycles at four lanes, unscaled
# the 1% below full rate allows for an evict that holds its counter bank one more cycle
[[goal]]
figure = "bench_sectors_per_kcycle"
min = 990

# the derivative is the four-lane block
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# outline from the frozen four-lane synthesis: 193.860 x 138.780 um, a core of 510 rows of 3,570 sites,
# aspect 1.4 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 26903.2
max = 26904.6
