include = ["signoff/mie.limits.toml", "signoff/mie_block.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# the boundary ECO's database: the clk_core entry buffer and the port cells
# at the pins, on the ECO stage's database of release 1.0
[vars]
layout = "boundary/boundary"

[files]
synth = "build/mie/synth/mie.v"
odb = "build/mie/$layout.odb"
gds = "build/mie/$layout.gds"

# What the boundary ECO keeps from the ECO stage's database. Left out:
# netlist, since the entry buffer and the repairs' buffers and sizes change
# connections (logic still allows only those); clock_tree, since the entry
# buffer is a new clock cell ahead of the root buffer and the register
# tree's first buffer; placement and base_layers, since port cells move to
# their pins and new cells are legalized among the others.
[frozen]
start = "build/mie/eco/eco.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the boundary ECO adds and moves cells at the pins and keeps the function, the ports, the pin shapes and order, and the outline"

# the pin net check on the ECO stage's database, where 34 pins reach beyond
# 20 um, up to 132.8 um (clk_core) and 91.2 um (cph_ctr_ready)
[[fault]]
name = "pin_nets_of_eco_database"
build = "cp build/mie/eco/eco.odb build/mie/boundary/boundary.odb"
needs = ["build/mie/eco/eco.odb", "build/mie/boundary/boundary.odb"]
command = "make check-pins-as-built"
says = "check_pins: FAIL, 34 ports reach beyond 20 um"
