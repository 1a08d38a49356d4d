MIE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# design
export DESIGN_NAME = mie
export DESIGN_NICKNAME = mie
export PLATFORM = asap7
# The sources are named relative to the project's root, from which synthesis
# runs, so that no name in the netlist holds the checkout's folder.
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MIE_ROOT)/design.json"))["files"]))')
export SDC_FILE = $(MIE_ROOT)/constraints/mie_func.sdc

# macros
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# LVT comes first, so flops, clock gates and clock buffers are LVT. The stock
# adder map and the generic ABC pass are left out because the multipliers are
# XOR networks with no arithmetic for them to find.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_REPEATABLE_BUILD = 1

# Flops map to DFFHQN, whose scan twin is SDFH, and never to DFFHQx4, which has
# none. The platform sets DONT_USE_CELLS itself, so flow.mk hands this list to
# ORFS on its command line. The stages may size scan flops and clock gates.
# Synthesis maps to LVT alone: given SLVT, ABC picked it for about 45% of the
# XOR fabric, over the 32% limit. Timing repair may still use SLVT.
DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
DONT_USE_STAGES = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# floorplan
# The outline was fixed at RTL freeze, with 46.09% starting utilization. The
# current RTL starts at 46.03% in it. The utilization and aspect targets stay
# for the floorplan check.
export DIE_AREA = 0 0 186.300 133.380
export CORE_AREA = 0.540 0.540 185.760 132.840
export FROZEN_UTILIZATION = 46.03
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 1.4
export KEEP_OUT_SIZE = 18
export TAP_DISTANCE = 25

# placement
# target density is the floorplan's free-area utilization plus this margin
export PLACE_DENSITY_MARGIN = 0.08

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
