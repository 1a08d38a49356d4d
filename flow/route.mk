# clock tree, routing, GDS, hand-off views and the ECO stage

ROUTE_THREADS ?= 14
# last pass of detailed routing
ROUTE_END_ITER ?= 64

STAGE_RUN = env DONT_USE_CELLS='$(DONT_USE_STAGES)' ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD_RUN)
VIEW_FILES := $(addprefix $(FLOW_DIR)/views/,mie.gds mie.lef mie.v mie.spef mie_ss.lib mie_ff.lib mie_func.sdc mie_shift.sdc mie_slices.rpt)

CTS_INPUTS = $(FLOW_DIR)/place/place.odb flow/config.mk constraints/mie_func.sdc $(addprefix flow/scripts/,setup.tcl cts.tcl scan_order.tcl scan_restitch.tcl)
CTS_REPAIR_INPUTS = $(FLOW_DIR)/cts/tree.odb flow/config.mk constraints/mie_func.sdc $(addprefix flow/scripts/,setup.tcl cts_repair.tcl ports.tcl)
GROUTE_INPUTS = $(FLOW_DIR)/cts/cts.odb flow/config.mk constraints/mie_func.sdc $(addprefix flow/scripts/,setup.tcl groute.tcl)
ROUTE_INPUTS = $(FLOW_DIR)/route/grt.odb flow/config.mk constraints/mie_func.sdc $(addprefix flow/scripts/,setup.tcl route.tcl)
FINAL_INPUTS = $(FLOW_DIR)/route/route.odb flow/config.mk constraints/mie_func.sdc $(addprefix flow/scripts/,setup.tcl finish.tcl gds.tcl)
VIEWS_INPUTS = $(FLOW_DIR)/boundary/boundary.odb $(FLOW_DIR)/place/slices.rpt flow/config.mk constraints/mie_func.sdc constraints/mie_shift.sdc \
	$(addprefix flow/scripts/,setup.tcl views.tcl view_derates.tcl slices_view.tcl)
SLEW_INPUTS = $(FLOW_DIR)/route/final.odb flow/config.mk constraints/mie_func.sdc \
	$(addprefix flow/scripts/,setup.tcl gds.tcl slew.tcl)
# the ECO stage's starting database
ECO_SOURCE ?= $(FLOW_DIR)/route/slew
ECO_INPUTS = $(ECO_SOURCE).odb flow/config.mk constraints/mie_func.sdc \
	$(addprefix flow/scripts/,setup.tcl eco.tcl ports.tcl gds.tcl)
REPORT_INPUTS = $(FLOW_DIR)/eco/eco.odb flow/config.mk constraints/mie_func.sdc \
	$(addprefix flow/scripts/,setup.tcl report.tcl ports.tcl)

.PHONY: cts groute route final views eco report

cts: $(FLOW_DIR)/cts/cts.odb
groute: $(FLOW_DIR)/route/grt.odb
route: $(FLOW_DIR)/route/route.odb
final: $(FLOW_DIR)/route/final.gds
views: $(VIEW_FILES)
eco: $(FLOW_DIR)/eco/eco.gds
report: $(FLOW_DIR)/eco/report_ss.log $(FLOW_DIR)/eco/report_ff.log

# clock trees and scan restitch, then repair in a session of its own
$(FLOW_DIR)/cts/inputs.sha: $(CTS_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/cts/tree.odb: $(FLOW_DIR)/cts/inputs.sha
	env time -f "cts tree: %e s" -o $(@D)/tree_time.txt \
	$(STAGE_RUN) flow/scripts/cts.tcl > $(@D)/tree.log 2>&1 \
		|| (tail -20 $(@D)/tree.log; exit 1)
	@cat $(@D)/tree_time.txt

$(FLOW_DIR)/cts/repair.sha: $(CTS_REPAIR_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/cts/cts.odb: $(FLOW_DIR)/cts/repair.sha
	env time -f "cts repair: %e s" -o $(@D)/time.txt \
	$(STAGE_RUN) flow/scripts/cts_repair.tcl > $(@D)/cts.log 2>&1 \
		|| (tail -20 $(@D)/cts.log; exit 1)
	@cat $(@D)/time.txt

# global routing and repair on its routes
$(FLOW_DIR)/route/groute.sha: $(GROUTE_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/route/grt.odb: $(FLOW_DIR)/route/groute.sha
	env time -f "groute: %e s" -o $(@D)/groute_time.txt \
	$(STAGE_RUN) flow/scripts/groute.tcl > $(@D)/groute.log 2>&1 \
		|| (tail -20 $(@D)/groute.log; exit 1)
	@cat $(@D)/groute_time.txt

# detailed routing, antennas and fill
$(FLOW_DIR)/route/inputs.sha: $(ROUTE_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/route/route.odb: $(FLOW_DIR)/route/inputs.sha
	env time -f "route: %e s" -o $(@D)/time.txt \
	$(STAGE_RUN) flow/scripts/route.tcl > $(@D)/route.log 2>&1 \
		|| (tail -20 $(@D)/route.log; exit 1)
	@cat $(@D)/time.txt

# final database, DEF and GDS, then timing on extracted parasitics
$(FLOW_DIR)/route/final.sha: $(FINAL_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/route/final.gds: $(FLOW_DIR)/route/final.sha
	env time -f "final: %e s" -o $(@D)/final_time.txt \
	$(STAGE_RUN) flow/scripts/finish.tcl > $(@D)/final.log 2>&1 \
		|| (tail -20 $(@D)/final.log; exit 1)
	@cat $(@D)/final_time.txt

$(FLOW_DIR)/route/final.odb: $(FLOW_DIR)/route/final.gds

# hand-off views, each timing view in a session with one corner
$(FLOW_DIR)/views/inputs.sha: $(VIEWS_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/eco/eco.odb: $(FLOW_DIR)/eco/eco.gds

$(FLOW_DIR)/views/mie.spef: $(FLOW_DIR)/views/inputs.sha
	env MIE_VIEW=layout $(STAGE_RUN) flow/scripts/views.tcl > $(@D)/layout.log 2>&1 \
		|| (tail -20 $(@D)/layout.log; exit 1)

$(FLOW_DIR)/views/mie.lef $(FLOW_DIR)/views/mie.v $(FLOW_DIR)/views/mie_func.sdc $(FLOW_DIR)/views/mie_shift.sdc \
	$(FLOW_DIR)/views/mie_slices.rpt: \
	$(FLOW_DIR)/views/mie.spef

# the final layout, as the boundary ECO streamed it
$(FLOW_DIR)/views/mie.gds: $(FLOW_DIR)/boundary/boundary.gds
	@mkdir -p $(@D)
	cp $< $@.new && mv $@.new $@

$(FLOW_DIR)/views/mie_%.lib: $(FLOW_DIR)/views/mie.spef
	env MIE_VIEW=$* MIE_STEP=slews $(STAGE_RUN) flow/scripts/views.tcl > $(@D)/$*_slews.log 2>&1 \
		|| (tail -20 $(@D)/$*_slews.log; exit 1)
	env MIE_VIEW=$* $(STAGE_RUN) flow/scripts/views.tcl > $(@D)/$*.log 2>&1 \
		|| (tail -20 $(@D)/$*.log; exit 1)
	@grep "^views:" $(@D)/$*.log

# transitions over the limit on the routed database, at SS, TT and FF
$(FLOW_DIR)/route/slew.sha: $(SLEW_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/route/slew.gds: $(FLOW_DIR)/route/slew.sha
	env time -f "slew: %e s" -o $(@D)/slew_time.txt \
	env MIE_CORNERS="ss tt ff" MIE_SLEW_SOURCE=$(FLOW_DIR)/route/final \
	$(STAGE_RUN) flow/scripts/slew.tcl > $(@D)/slew.log 2>&1 \
		|| (tail -20 $(@D)/slew.log; exit 1)
	@cat $(@D)/slew_time.txt
	@grep "^slew:" $(@D)/slew.log

$(FLOW_DIR)/route/slew.odb $(FLOW_DIR)/route/slew.spef: $(FLOW_DIR)/route/slew.gds

# timing repair on the routed database
$(FLOW_DIR)/eco/inputs.sha: $(ECO_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/eco/eco.gds: $(FLOW_DIR)/eco/inputs.sha
	env time -f "eco setup: %e s" -o $(@D)/setup_time.txt \
	env MIE_CORNERS=ss MIE_ECO_PASS=setup MIE_ECO_SOURCE=$(ECO_SOURCE) \
	$(STAGE_RUN) flow/scripts/eco.tcl > $(@D)/setup.log 2>&1 \
		|| (tail -20 $(@D)/setup.log; exit 1)
	env time -f "eco hold: %e s" -o $(@D)/time.txt \
	env MIE_CORNERS=ff MIE_ECO_PASS=hold MIE_ECO_SOURCE=$(FLOW_DIR)/eco/setup \
	$(STAGE_RUN) flow/scripts/eco.tcl > $(@D)/eco.log 2>&1 \
		|| (tail -20 $(@D)/eco.log; exit 1)
	@cat $(@D)/setup_time.txt $(@D)/time.txt

$(FLOW_DIR)/eco/eco.spef: $(FLOW_DIR)/eco/eco.gds

# timing of the final database, one corner a session
$(FLOW_DIR)/eco/report.sha: $(REPORT_INPUTS) FORCE
	$(update_stamp)

$(FLOW_DIR)/eco/report_%.log: $(FLOW_DIR)/eco/report.sha $(FLOW_DIR)/eco/eco.spef
	env MIE_CORNERS=$* MIE_REPORT_ODB=$(FLOW_DIR)/eco/eco.odb MIE_REPORT_SPEF=$(FLOW_DIR)/eco/eco.spef \
	$(STAGE_RUN) flow/scripts/report.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@
	@grep "^report:" $@
