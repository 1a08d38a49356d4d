# Boundary ECO: cells at the pins, on the ECO stage's database
#
# Its settings are here, not in config.mk, so that a change to them reruns
# this stage alone. Their derivation is in the specification's floorplan
# section.

# longest reach in um from a signal pin to the cells on its net
PIN_NET_BOUND := 20
# most loads of a port cell that moves to its pin; a port cell with more stays
# among its loads and the pin gets a buffer (boundary.tcl gives the figures)
PORT_CELL_LOADS := 8
# the clk_core entry buffer, for the trunk to the root buffer and the
# register tree's first buffer
CLOCK_ENTRY_BUFFER := BUFx12_ASAP7_75t_L

BOUNDARY_DIR := $(FLOW_DIR)/boundary
BOUNDARY_INPUTS = $(FLOW_DIR)/eco/eco.odb flow/config.mk flow/boundary.mk constraints/mie_func.sdc \
	$(addprefix flow/scripts/,setup.tcl eco.tcl boundary.tcl ports.tcl gds.tcl)
BOUNDARY_RUN = env MIE_ECO_DIR=$(BOUNDARY_DIR) MIE_PIN_NET_BOUND=$(PIN_NET_BOUND) MIE_PORT_CELL_LOADS=$(PORT_CELL_LOADS) MIE_ENTRY_BUFFER=$(CLOCK_ENTRY_BUFFER) $(STAGE_RUN)
BOUNDARY_REPORT_INPUTS = $(BOUNDARY_DIR)/boundary.odb flow/config.mk constraints/mie_func.sdc \
	$(addprefix flow/scripts/,setup.tcl report.tcl ports.tcl)

.PHONY: boundary boundary-report

boundary: $(BOUNDARY_DIR)/boundary.gds
boundary-report: $(BOUNDARY_DIR)/report_ss.log $(BOUNDARY_DIR)/report_ff.log

$(BOUNDARY_DIR)/inputs.sha: $(BOUNDARY_INPUTS) FORCE
	$(update_stamp)

# Three sessions: the cells at the pins and their routes with the slow corner
# loaded, then the ECO stage's setup pass at the slow corner and its hold
# pass at the fast one, each on the last one's database and extraction.
$(BOUNDARY_DIR)/boundary.gds: $(BOUNDARY_DIR)/inputs.sha
	env time -f "boundary edit: %e s" -o $(@D)/edit_time.txt \
	env MIE_CORNERS=ss MIE_ECO_PASS=boundary MIE_ECO_SOURCE=$(FLOW_DIR)/eco/eco \
	$(BOUNDARY_RUN) flow/scripts/eco.tcl > $(@D)/edit.log 2>&1 \
		|| (tail -20 $(@D)/edit.log; exit 1)
	env time -f "boundary setup: %e s" -o $(@D)/setup_time.txt \
	env MIE_CORNERS=ss MIE_ECO_PASS=setup MIE_ECO_NAME=setup MIE_ECO_SOURCE=$(BOUNDARY_DIR)/edit \
	$(BOUNDARY_RUN) flow/scripts/eco.tcl > $(@D)/setup.log 2>&1 \
		|| (tail -20 $(@D)/setup.log; exit 1)
	env time -f "boundary hold: %e s" -o $(@D)/time.txt \
	env MIE_CORNERS=ff MIE_ECO_PASS=hold MIE_ECO_NAME=boundary MIE_ECO_SOURCE=$(BOUNDARY_DIR)/setup \
	$(BOUNDARY_RUN) flow/scripts/eco.tcl > $(@D)/boundary.log 2>&1 \
		|| (tail -20 $(@D)/boundary.log; exit 1)
	@cat $(@D)/edit_time.txt $(@D)/setup_time.txt $(@D)/time.txt

$(BOUNDARY_DIR)/boundary.odb $(BOUNDARY_DIR)/boundary.spef: $(BOUNDARY_DIR)/boundary.gds

# timing of the boundary database, one corner a session
$(BOUNDARY_DIR)/report.sha: $(BOUNDARY_REPORT_INPUTS) FORCE
	$(update_stamp)

$(BOUNDARY_DIR)/report_%.log: $(BOUNDARY_DIR)/report.sha $(BOUNDARY_DIR)/boundary.spef
	env MIE_CORNERS=$* MIE_REPORT_ODB=$(BOUNDARY_DIR)/boundary.odb MIE_REPORT_SPEF=$(BOUNDARY_DIR)/boundary.spef \
	$(STAGE_RUN) flow/scripts/report.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@
	@grep "^report:" $@

# every switching pin within the bound of its cells, on the boundary database
# (check-pins) or on the database as it stands, building nothing
# (check-pins-as-built, for the sign-off fault that puts the ECO stage's
# database in its place)
.PHONY: check-pins check-pins-as-built
CHECK_PINS = env MIE_ODB=$(BUILD)/mie/boundary/boundary.odb MIE_BOUND=$(PIN_NET_BOUND) \
	openroad -no_init -no_splash -exit -threads 4 scripts/check_pins.tcl

check-pins: $(BOUNDARY_DIR)/boundary.gds
	$(CHECK_PINS)

check-pins-as-built:
	$(CHECK_PINS)
