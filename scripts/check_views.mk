VIEWS_CHECK_ODB ?= $(FLOW_DIR)/boundary/boundary.odb
VIEWS_CHECK_SPEF ?= $(FLOW_DIR)/boundary/boundary.spef
VIEWS_CHECK_VIEWS ?= $(FLOW_DIR)/views
VIEWS_CHECK_DIR ?= $(FLOW_DIR)/views_check
# largest difference in ps between a port's slack through the views and flat
VIEWS_CHECK_TOLERANCE ?= 5
VIEWS_CHECK_RUN = env MIE_ODB=$(VIEWS_CHECK_ODB) MIE_SPEF=$(VIEWS_CHECK_SPEF) MIE_VIEWS=$(VIEWS_CHECK_VIEWS) \
	MIE_CHECK_DIR=$(VIEWS_CHECK_DIR) MIE_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) openroad -no_init -no_splash -exit -threads 4 scripts/check_views.tcl

.PHONY: check-views

# boundary timing through the views against the flat block: setup at SS, hold at FF
check-views: check-views-SS check-views-FF

# flat figures of one corner, kept for the next run
.PRECIOUS: $(VIEWS_CHECK_DIR)/flat_%.tsv
$(VIEWS_CHECK_DIR)/flat_%.tsv: $(VIEWS_CHECK_ODB) $(VIEWS_CHECK_SPEF) constraints/mie_func.sdc scripts/check_views.tcl
	@mkdir -p $(@D)
	MIE_CHECK=flat MIE_CORNER=$* $(VIEWS_CHECK_RUN) > $(@D)/flat_$*.log 2>&1 \
		|| (tail -5 $(@D)/flat_$*.log; exit 1)

# reference arrivals of the block as its model was written
.PRECIOUS: $(VIEWS_CHECK_DIR)/model_%.tsv
$(VIEWS_CHECK_DIR)/model_%.tsv: $(VIEWS_CHECK_DIR)/flat_%.tsv $(VIEWS_CHECK_VIEWS)/mie_ss.lib $(VIEWS_CHECK_VIEWS)/mie_ff.lib
	MIE_CHECK=model MIE_CORNER=$* $(VIEWS_CHECK_RUN) > $(@D)/model_$*.log 2>&1 \
		|| (tail -5 $(@D)/model_$*.log; exit 1)

# A corner's target is left out of .PHONY, since make skips the pattern
# search for phony targets.
check-views-%: $(VIEWS_CHECK_DIR)/flat_%.tsv $(VIEWS_CHECK_DIR)/model_%.tsv $(VIEWS_CHECK_VIEWS)/mie.lef
	@test -r $(VIEWS_CHECK_VIEWS)/mie_$(if $(filter SS,$*),ss,ff).lib || (echo "check_views: FAIL, no $(VIEWS_CHECK_VIEWS)/mie_$(if $(filter SS,$*),ss,ff).lib"; exit 1)
	MIE_CHECK=views MIE_CORNER=$* $(VIEWS_CHECK_RUN) > $(VIEWS_CHECK_DIR)/views_$*.log 2>&1; \
		status=$$?; grep "^check_views: \|^group \|^[a-z0-9_]* *\(input\|output\) " $(VIEWS_CHECK_DIR)/views_$*.log; exit $$status
