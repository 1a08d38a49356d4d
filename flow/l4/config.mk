# Settings of the four-lane derivative, ahead of the block's (flow/config.mk),
# which they override. flow/l4/flow.mk reads them.

# lane count, for synthesis and for the project's checks
override export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_l4.json"))["files"]))')
override export VERILOG_DEFINES := -DMIE_LANES=4
L4_DESIGN := design_l4.json

# outline
# Fixed with the frozen RTL by the block's rule, from the frozen four-lane
# synthesis: standard cells, taps and macros at 46% of the core, aspect 1.4,
# the core height an even number of rows (510) and the width whole sites
# (3,570), inside the block's margin of 0.540 um. The derivation is in the
# specification's section on the four-lane derivative. The current RTL starts
# at 45.79% in it, against 45.88% at freeze.
override export DIE_AREA := 0 0 193.860 138.780
override export CORE_AREA := 0.540 0.540 193.320 138.240
override export FROZEN_UTILIZATION := 45.79
