include = ["signoff/mie.limits.toml", "signoff/mie_block.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# the database signed off: the ECO stage's by default, or the route stage's
# with -D layout=route/final
[vars]
layout = "eco/eco"

[files]
synth = "build/mie/synth/mie.v"
odb = "build/mie/$layout.odb"
gds = "build/mie/$layout.gds"
