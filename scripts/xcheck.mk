XCHECK_BUILD ?= build/xcheck
XCHECK_RTL ?= rtl
XCHECK_DESIGN ?= design.json

.PHONY: xcheck

# four-state run: no control output unknown after a cold reset
xcheck:
	XCHECK_BUILD=$(XCHECK_BUILD) XCHECK_RTL=$(XCHECK_RTL) XCHECK_DESIGN=$(XCHECK_DESIGN) scripts/xcheck/run.sh
