# The settings that every configuration of the block shares, at three lanes
# (signoff/mie.toml, signoff/mie_boundary.toml) and at four (signoff/mie_l4.toml):
# macros, modes, the outputs and inputs that the interface fixes, the inserted
# scan ports, the reset and scan port budgets, and the bench's faults. Outline
# goals and the faults that damage a build folder are each level's own.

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



# outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["cph_ctr_block[79]", "cph_ctr_block[80]", "cph_ctr_block[81]", "cph_ctr_block[82]", "cph_ctr_block[83]", "cph_ctr_block[84]",
    "cph_ctr_block[85]", "cph_ctr_block[86]", "cph_ctr_block[87]", "cph_ctr_block[88]", "cph_ctr_block[89]", "cph_ctr_block[90]",
    "cph_ctr_block[91]", "cph_ctr_block[92]", "cph_ctr_block[93]", "cph_ctr_block[94]", "cph_ctr_block[95]", "cph_ctr_block[96]",
    "cph_ctr_block[97]", "cph_ctr_block[98]", "cph_ctr_block[99]", "cph_ctr_block[100]", "cph_ctr_block[101]", "cph_ctr_block[102]",
    "cph_ctr_block[103]", "cph_ctr_block[104]", "cph_ctr_block[105]", "cph_ctr_block[106]", "cph_ctr_block[107]", "cph_ctr_block[108]",
    "cph_ctr_block[109]", "cph_ctr_block[110]", "cph_ctr_block[111]", "cph_ctr_block[112]", "cph_ctr_block[113]", "cph_ctr_block[114]",
    "cph_ctr_block[115]", "cph_ctr_block[116]", "cph_ctr_block[117]", "cph_ctr_block[118]", "cph_ctr_block[119]", "cph_ctr_block[120]",
    "cph_ctr_block[121]", "cph_ctr_block[122]", "cph_ctr_block[123]", "cph_ctr_block[124]", "cph_ctr_block[125]", "cph_ctr_block[126]"]
reason = "bits 126 to 79 of the counter block are zero by the interface definition"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "writes answer OKAY or SLVERR only, reads OKAY only"

[[allow]]
what = "unread_input"
names = ["cph_pad_data[64]", "cph_pad_data[65]", "cph_pad_data[66]", "cph_pad_data[67]", "cph_pad_data[68]", "cph_pad_data[69]",
    "cph_pad_data[70]", "cph_pad_data[71]", "cph_pad_data[72]", "cph_pad_data[73]", "cph_pad_data[74]", "cph_pad_data[75]",
    "cph_pad_data[76]", "cph_pad_data[77]", "cph_pad_data[78]", "cph_pad_data[79]", "cph_pad_data[80]", "cph_pad_data[81]",
    "cph_pad_data[82]", "cph_pad_data[83]", "cph_pad_data[84]", "cph_pad_data[85]", "cph_pad_data[86]", "cph_pad_data[87]",
    "cph_pad_data[88]", "cph_pad_data[89]", "cph_pad_data[90]", "cph_pad_data[91]", "cph_pad_data[92]", "cph_pad_data[93]",
    "cph_pad_data[94]", "cph_pad_data[95]", "cph_pad_data[96]", "cph_pad_data[97]", "cph_pad_data[98]", "cph_pad_data[99]",
    "cph_pad_data[100]", "cph_pad_data[101]", "cph_pad_data[102]", "cph_pad_data[103]", "cph_pad_data[104]", "cph_pad_data[105]",
    "cph_pad_data[106]", "cph_pad_data[107]", "cph_pad_data[108]", "cph_pad_data[109]", "cph_pad_data[110]", "cph_pad_data[111]",
    "cph_pad_data[112]", "cph_pad_data[113]", "cph_pad_data[114]", "cph_pad_data[115]", "cph_pad_data[116]", "cph_pad_data[117]",
    "cph_pad_data[118]", "cph_pad_data[119]", "cph_pad_data[120]", "cph_pad_data[121]", "cph_pad_data[122]", "cph_pad_data[123]",
    "cph_pad_data[124]", "cph_pad_data[125]", "cph_pad_data[126]", "cph_pad_data[127]"]
reason = "the tag uses pad bits 63 to 0 alone, and the cipher neighbor sends a full 128-bit block"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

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

# faults of the bench, planted in the RTL of a copy
[[fault]]
name = "accumulator_no_bypass"
patch = "tests/faults/accumulator_no_bypass.patch"
fails = "bench"

[[fault]]
name = "rekey_mask_stuck"
patch = "tests/faults/rekey_mask_stuck.patch"
fails = "bench"
