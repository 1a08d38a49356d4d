# First-failure capture ECO (release 2.2 of the four-lane derivative): the
# register FAIL_SLOT, made on release 2.0's final database.
#
# The frozen RTL, bench and scripts stay as they are. The ECO's RTL and bench
# changes are patches in eco/fail_slot/, applied by fail-slot-src to copies
# in build/mie_l4_fail_slot/src/ of the files that they change; the ECO's
# design file (design_l4_fail_slot.json) names those copies and rtl/ for
# every other file, so that a fault planted in rtl/ still reaches the bench.

FS_DIR := $(BUILD)/mie_l4_fail_slot
FS_SRC := $(FS_DIR)/src
FS_RTL_PATCHED := mie.v mie_regfile.v mie_event_counters.v
FS_TB_FILES := mie_tb.sv mie_tb_pkg.sv mie_tb_tests.svh

.PHONY: fail-slot-src

# The copies are written only where their content changes, so that a stage
# that reads them runs again only after a real change.
fail-slot-src:
	@rm -rf $(FS_SRC).new && mkdir -p $(FS_SRC).new/rtl $(FS_SRC).new/tb $(FS_SRC)/rtl $(FS_SRC)/tb
	@cp $(addprefix rtl/,$(FS_RTL_PATCHED)) $(FS_SRC).new/rtl/
	@cp $(addprefix tb/,$(FS_TB_FILES)) $(FS_SRC).new/tb/
	@cd $(FS_SRC).new && patch -p1 -s --no-backup-if-mismatch -r - < $(CURDIR)/eco/fail_slot/rtl.patch \
		|| { echo "fail-slot-src: FAIL, eco/fail_slot/rtl.patch does not apply to rtl/"; exit 1; }
	@if [ -s eco/fail_slot/tb.patch ]; then cd $(FS_SRC).new && patch -p1 -s --no-backup-if-mismatch -r - < $(CURDIR)/eco/fail_slot/tb.patch \
		|| { echo "fail-slot-src: FAIL, eco/fail_slot/tb.patch does not apply to tb/"; exit 1; }; fi
	@for file in $(addprefix rtl/,$(FS_RTL_PATCHED)) $(addprefix tb/,$(FS_TB_FILES)); do \
		cmp -s $(FS_SRC).new/$$file $(FS_SRC)/$$file || { cp $(FS_SRC).new/$$file $(FS_SRC)/$$file; echo "fail-slot-src: $$file written"; }; \
	done
	@rm -rf $(FS_SRC).new

# the ECO's flow (eco/fail_slot/flow.mk)
.PHONY: fail-slot-eco fail-slot-signoff
fail-slot-eco fail-slot-signoff: fail-slot-%:
	$(MAKE) -f eco/fail_slot/flow.mk $*

.PHONY: fail-slot-xcheck fail-slot-function

# four-state check at four lanes on the patched RTL, which also reads FAIL_SLOT
fail-slot-xcheck: fail-slot-src
	XCHECK_BUILD=$(BUILD)/xcheck_l4_fail_slot XCHECK_RTL=rtl XCHECK_DESIGN=design_l4_fail_slot.json XCHECK_FAIL_SLOT=1 scripts/xcheck/run.sh

# the ECO's function checks, for CI
fail-slot-function: fail-slot-src
	$(SIGNOFF) run signoff/mie_l4_fail_slot.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/l4_fail_slot_function
