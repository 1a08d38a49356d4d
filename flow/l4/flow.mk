# Four-lane derivative (level mie_l4): the stages of the block, run with
# MIE_LANES = 4 into build/mie_l4/.
#
# The block's stage rules (flow/flow.mk, flow/route.mk) and stage scripts
# (flow/scripts/) are those of release 1.1 and stay as released. This file
# runs those rules with the derivative's settings, given by override ahead of
# the rules so that the block's own assignments give way: the build folder,
# the outline, the lane count define for synthesis, and a script folder,
# flow/l4/scripts/, in which the scripts that the stages source are links to
# the block's, except the derivative's own:
#   pins.tcl           pin sides as the block's, with each data word's pins in
#                      the band of its lane
#   pdn.tcl            the block's supply grid with its M5 straps moved to
#                      reach the accumulator SRAMs' pins in this outline
#   scan_stitch.tcl    after global placement: the block's scan stitch, then
#                      each switching port's cell at its pin
#   scan_restitch.tcl  in the clock tree stage, after the macro clock buffers:
#                      the clk_core entry buffer, then the block's restitch
#   eco_retry.sh       the ECO stage's passes, each run again when it stops
#                      on RSZ-0074, with the net it names unwired
#                      (eco_unwire.tcl)
# Each stage's input list names the derivative's files, so a change to them
# reruns the stage. Run it as make -f flow/l4/flow.mk TARGET, or through the
# l4-TARGET targets of the project's Makefile.

SHELL := /bin/bash
BUILD ?= build
JOBS ?= 8
SIGNOFF ?= signoff
L4_FILES := flow/l4/config.mk
L4_SCRIPTS := flow/l4/scripts

override FLOW_DIR := $(abspath $(BUILD)/mie_l4)
override FLOW_SCRIPTS := $(abspath $(L4_SCRIPTS))

include flow/l4/config.mk
include flow/l4/routing.mk

# stage inputs: the block's, with the derivative's files
override SYNTH_INPUTS = $(VERILOG_FILES) flow/config.mk $(L4_FILES) constraints/mie_func.sdc
override FLOORPLAN_INPUTS = $(FLOW_DIR)/synth/mie.v flow/config.mk $(L4_FILES) \
	$(addprefix flow/scripts/,setup.tcl floorplan.tcl pins.tcl pdn.tcl) $(addprefix $(L4_SCRIPTS)/,pins.tcl pdn.tcl)
override PLACE_INPUTS = $(FLOW_DIR)/floorplan/floorplan.odb flow/config.mk $(L4_FILES) constraints/mie_func.sdc \
	$(addprefix flow/scripts/,setup.tcl place.tcl pins.tcl scan_enable_tree.tcl scan_swap.tcl scan_order.tcl scan_stitch.tcl slices.tcl boundary.tcl) \
	$(addprefix $(L4_SCRIPTS)/,pins.tcl scan_stitch.tcl)
override CTS_INPUTS = $(FLOW_DIR)/place/place.odb flow/config.mk $(L4_FILES) constraints/mie_func.sdc \
	$(addprefix flow/scripts/,setup.tcl cts.tcl scan_order.tcl scan_restitch.tcl boundary.tcl) $(L4_SCRIPTS)/scan_restitch.tcl
override ROUTE_INPUTS = $(FLOW_DIR)/route/grt.odb flow/config.mk $(L4_FILES) flow/l4/routing.mk constraints/mie_func.sdc \
	$(addprefix flow/scripts/,setup.tcl route.tcl)
# The derivative's transitions are repaired after the ECO stage (drc stage).
ECO_SOURCE := $(FLOW_DIR)/route/final
override ECO_INPUTS = $(FLOW_DIR)/route/final.odb flow/config.mk $(L4_FILES) flow/l4/routing.mk constraints/mie_func.sdc \
	$(addprefix flow/scripts/,setup.tcl eco.tcl ports.tcl gds.tcl) $(addprefix $(L4_SCRIPTS)/,eco_retry.sh eco_unwire.tcl)

include flow/flow.mk
include flow/route.mk

# The ECO stage's passes run through eco_retry.sh, which runs a pass again
# when it stops on RSZ-0074 (reason in the script). The block's rule and
# script are unchanged; only its OpenROAD command is wrapped, for this stage
# alone (private: not for the stages it depends on).
$(FLOW_DIR)/eco/eco.gds: private OPENROAD_RUN := bash $(L4_SCRIPTS)/eco_retry.sh $(OPENROAD_RUN)

# Router markers and transitions over the limit that the ECO stage left,
# cleared on its database. The derivative's final database is this stage's.
DRC_INPUTS = $(FLOW_DIR)/eco/eco.odb flow/config.mk $(L4_FILES) flow/l4/routing.mk \
	$(addprefix flow/scripts/,setup.tcl gds.tcl) $(L4_SCRIPTS)/drc.tcl
.PHONY: drc
drc: $(FLOW_DIR)/drc/drc.gds

$(FLOW_DIR)/drc/inputs.sha: $(DRC_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/drc/drc.gds: $(FLOW_DIR)/drc/inputs.sha
	env time -f "drc: %e s" -o $(@D)/time.txt \
	env MIE_CORNERS=ss MIE_DRC_SOURCE=$(FLOW_DIR)/eco/eco MIE_DRC_REPORTS="$(FLOW_DIR)/eco/eco_drc.rpt $(FLOW_DIR)/eco/setup_drc.rpt" \
	$(STAGE_RUN) $(L4_SCRIPTS)/drc.tcl > $(@D)/drc.log 2>&1 || (tail -20 $(@D)/drc.log; exit 1)
	@cat $(@D)/time.txt
	@grep "^drc:" $(@D)/drc.log

$(FLOW_DIR)/drc/drc.odb $(FLOW_DIR)/drc/drc.spef: $(FLOW_DIR)/drc/drc.gds

# the project's checks, on the derivative's build
XCHECK_DESIGN := $(L4_DESIGN)
XCHECK_BUILD := $(BUILD)/xcheck_l4
SCAN_BUILD := $(BUILD)/scan_l4
SCAN_ODB := $(FLOW_DIR)/place/place.odb
SCAN_CHAINS := $(FLOW_DIR)/place/scan_chains.txt
CLOCK_ODB := $(FLOW_DIR)/drc/drc.odb
CLOCK_SPEF := $(FLOW_DIR)/drc/drc.spef
CLOCK_SLICES := $(FLOW_DIR)/place/slices.rpt
CLOCK_BUILD := $(FLOW_DIR)/clock
VIEWS_CHECK_ODB := $(FLOW_DIR)/drc/drc.odb
VIEWS_CHECK_SPEF := $(FLOW_DIR)/drc/drc.spef
include scripts/xcheck.mk
include scripts/scan_shift.mk
include scripts/clock_report.mk
include scripts/check_views.mk

# The views stage (flow/route.mk, flow/scripts/views.tcl) reads the block's
# final database from boundary/. The derivative has its boundary built in and
# no boundary ECO, so links there name its final database.
$(FLOW_DIR)/boundary/boundary.gds: $(FLOW_DIR)/drc/drc.gds
	@mkdir -p $(@D)
	ln -sf ../drc/drc.odb $(@D)/boundary.odb
	ln -sf ../drc/drc.spef $(@D)/boundary.spef
	ln -sf ../drc/drc.gds $(@D)/boundary.gds

$(FLOW_DIR)/boundary/boundary.odb: $(FLOW_DIR)/boundary/boundary.gds

CONFIG := signoff/mie_l4.toml
OPENROAD_CHECK := openroad -no_init -no_splash -exit -threads 4
PIN_NET_BOUND := 20

.PHONY: function early place-checks database-checks signoff

# function at four lanes: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/l4_function

# constraints and taps of the placed design in every mode and corner
early: $(FLOW_DIR)/place/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place/place.odb -j $(JOBS) --out $(BUILD)/signoff/l4_early

# floorplan, lane bands, slices, Vt, scan shift and pin nets of a database
# (DATABASE, a stage/name pair); the clock ports count from the clock tree
# stage on
DATABASE ?= place/place
CHAINS = $(if $(filter place/%,$(DATABASE)),$(FLOW_DIR)/place/scan_chains.txt,$(FLOW_DIR)/cts/scan_chains.txt)
database-checks:
	CHECK_PLACED=$(FLOW_DIR)/$(DATABASE).odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	MIE_ODB=$(FLOW_DIR)/$(DATABASE).odb $(OPENROAD_CHECK) scripts/check_lanes.tcl
	MIE_ODB=$(FLOW_DIR)/$(DATABASE).odb MIE_BUILD=$(FLOW_DIR) $(OPENROAD_CHECK) scripts/check_slices.tcl
	MIE_ODB=$(FLOW_DIR)/$(DATABASE).odb $(OPENROAD_CHECK) scripts/check_vt.tcl
	$(MAKE) -f flow/l4/flow.mk scan-shift SCAN_ODB=$(FLOW_DIR)/$(DATABASE).odb SCAN_CHAINS=$(CHAINS)
	MIE_ODB=$(FLOW_DIR)/$(DATABASE).odb MIE_BOUND=$(PIN_NET_BOUND) MIE_PIN_CLOCKS=$(if $(filter place/%,$(DATABASE)),0,1) \
		$(OPENROAD_CHECK) scripts/check_pins.tcl

place-checks: $(FLOW_DIR)/place/place.odb
	$(MAKE) -f flow/l4/flow.mk database-checks DATABASE=place/place

# Static drop of the placed database at the derivative's power, before
# routing: every instance at four thirds of its power in the block's sign-off
# run (IR_SOURCE, that run's supply analysis script), since four lanes at full
# rate switch a third more than three at 750 sectors per 1,000 cycles. What
# the placed database lacks by name is spread over its cells by area.
IR_SOURCE ?= $(BUILD)/signoff/mie_boundary/ir/VDD.tcl
IR_LIMIT ?= 2.0
IR_DIR := $(FLOW_DIR)/place/ir
.PHONY: ir-trial
ir-trial: $(FLOW_DIR)/place/place.odb
	@mkdir -p $(IR_DIR)
	python3 scripts/ir_watts.py $(IR_SOURCE) $(IR_DIR)/block_watts.txt
	awk '{printf "%s %.6e\n", $$1, $$2 * 4 / 3}' $(IR_DIR)/block_watts.txt > $(IR_DIR)/watts.txt
	total=$$(awk '{sum += $$2} END {printf "%.6f", sum}' $(IR_DIR)/watts.txt); \
	for net in VDD VSS; do \
		IR_DB=$(FLOW_DIR)/place/place.odb IR_WATTS=$(IR_DIR)/watts.txt IR_TOTAL=$$total IR_NET=$$net \
			openroad -no_init -no_splash -exit -threads 1 scripts/ir_trial.tcl > $(IR_DIR)/$$net.log 2>&1 \
			|| { tail -5 $(IR_DIR)/$$net.log; exit 1; }; \
		grep -q "Percentage drop" $(IR_DIR)/$$net.log || { echo "ir-trial: no drop reported for $$net"; exit 1; }; \
		drop=$$(sed -n 's/^Percentage drop *: *\([0-9.]*\) *%.*/\1/p' $(IR_DIR)/$$net.log); \
		echo "ir-trial: $$net $$(grep '^ir_trial:' $(IR_DIR)/$$net.log), drop $$drop%, limit $(IR_LIMIT)%"; \
		awk -v drop="$$drop" -v limit=$(IR_LIMIT) 'BEGIN {exit !(drop != "" && drop + 0 <= limit + 0)}' \
			|| { echo "ir-trial: FAIL, $$net drop $$drop% over $(IR_LIMIT)%"; exit 1; }; \
	done

# Every stage to the final database, its views, then the project's checks on
# them and the sign-off run.
SIGNOFF_FLAGS ?=
signoff: eco report drc views clock-report
	$(MAKE) -f flow/l4/flow.mk database-checks DATABASE=drc/drc
	$(MAKE) -f flow/l4/flow.mk check-views
	$(MAKE) -f flow/l4/flow.mk xcheck
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)
