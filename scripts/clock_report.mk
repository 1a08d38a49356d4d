CLOCK_ODB ?= build/mie/boundary/boundary.odb
CLOCK_SPEF ?= build/mie/boundary/boundary.spef
CLOCK_SPEF_SS ?= $(CLOCK_SPEF)
CLOCK_SPEF_FF ?= $(CLOCK_SPEF)
CLOCK_SLICES ?= build/mie/place/slices.rpt
CLOCK_BUILD ?= build/mie/clock
CLOCK_SESSIONS := SS_func SS_shift FF_func FF_shift

.PHONY: clock-report

# insertion delay and skew of both trees, by sink group, in every corner and mode
clock-report: $(addprefix clock-report-,$(CLOCK_SESSIONS))

# A session's target is left out of .PHONY, since make skips the pattern
# search for phony targets.
clock-report-%:
	@mkdir -p $(CLOCK_BUILD)
	@rm -f $(CLOCK_BUILD)/clock_$*.rpt
	MIE_CORNER=$(word 1,$(subst _, ,$*)) MIE_MODE=$(word 2,$(subst _, ,$*)) MIE_ODB=$(CLOCK_ODB) \
		MIE_SPEF=$(CLOCK_SPEF_$(word 1,$(subst _, ,$*))) MIE_SLICES=$(CLOCK_SLICES) \
		MIE_REPORT=$(CLOCK_BUILD)/clock_$*.rpt \
		openroad -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl > $(CLOCK_BUILD)/clock_$*.log 2>&1 \
		|| (tail -5 $(CLOCK_BUILD)/clock_$*.log; exit 1)
	@test -s $(CLOCK_BUILD)/clock_$*.rpt
	@cat $(CLOCK_BUILD)/clock_$*.rpt
