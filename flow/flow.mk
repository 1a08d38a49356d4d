include flow/config.mk

BUILD ?= build
FLOW_DIR := $(abspath $(BUILD)/mie)
FLOW_SCRIPTS := $(abspath flow/scripts)
OPENROAD_RUN := openroad -no_init -no_splash -exit -threads 4

export MIE_BUILD := $(FLOW_DIR)
export FLOW_SCRIPTS

HOOKS := $(wildcard $(addprefix flow/scripts/,scan_swap.tcl scan_order.tcl scan_stitch.tcl slices.tcl))
SYNTH_INPUTS = $(VERILOG_FILES) flow/config.mk constraints/mie_func.sdc
FLOORPLAN_INPUTS = $(FLOW_DIR)/synth/mie.v flow/config.mk $(addprefix flow/scripts/,setup.tcl floorplan.tcl pins.tcl pdn.tcl)
PLACE_INPUTS = $(FLOW_DIR)/floorplan/floorplan.odb flow/config.mk constraints/mie_func.sdc $(addprefix flow/scripts/,setup.tcl place.tcl pins.tcl scan_enable_tree.tcl) $(HOOKS)

# A stage's inputs.sha is rewritten only when the hash of its inputs' content
# changes, so a stage reruns after a real change and never after a touch.
define update_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: synth floorplan place check-floorplan check-floorplan-as-built test-flow FORCE
FORCE:

synth: $(FLOW_DIR)/synth/mie.v
floorplan: $(FLOW_DIR)/floorplan/floorplan.odb
place: $(FLOW_DIR)/place/place.odb

# synthesis
$(FLOW_DIR)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(update_stamp)

# ORFS's synthesis targets race each other under a parallel make, so its
# make runs one job at a time. It runs from the project's root, not from
# FLOW_HOME, so that yosys reads the sources by the relative names of
# VERILOG_FILES and names no net after the checkout's folder.
$(FLOW_DIR)/synth/mie.v: $(FLOW_DIR)/synth/inputs.sha
	rm -rf $(FLOW_DIR)/orfs
	env time -f "synth: %e s" -o $(@D)/time.txt \
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_DIR)/orfs \
		NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE_SYNTH)' synth > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; exit 1)
	cp $(FLOW_DIR)/orfs/reports/asap7/mie/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(FLOW_DIR)/orfs/results/asap7/mie/base/1_2_yosys.v $@
	@cat $(@D)/time.txt

# floorplan, macros, pins, taps and power grid
$(FLOW_DIR)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.sha
	env time -f "floorplan: %e s" -o $(@D)/time.txt \
	$(OPENROAD_RUN) flow/scripts/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
		|| (tail -20 $(@D)/floorplan.log; exit 1)
	@cat $(@D)/time.txt

# placement and repair
$(FLOW_DIR)/place/inputs.sha: $(PLACE_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/place/place.odb: $(FLOW_DIR)/place/inputs.sha
	env time -f "place: %e s" -o $(@D)/time.txt \
	env DONT_USE_CELLS='$(DONT_USE_STAGES)' \
	$(OPENROAD_RUN) flow/scripts/place.tcl > $(@D)/place.log 2>&1 \
		|| (tail -20 $(@D)/place.log; exit 1)
	@cat $(@D)/time.txt

# floorplan and scan targets on the placed design
define check_floorplan
	$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/place/check_floorplan.log 2>&1; \
		status=$$?; cat $(FLOW_DIR)/place/check_floorplan.log; exit $$status
endef

check-floorplan: $(FLOW_DIR)/place/place.odb
	$(check_floorplan)

# The sign-off faults damage the placed database in a copied build, so this
# target checks it as it stands and never runs a stage.
check-floorplan-as-built:
	$(check_floorplan)

test-flow: place check-floorplan
