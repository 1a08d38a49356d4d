# Equivalence proof of the fault request_valid_no_reset (outside CI; about an
# hour, both lane counts side by side on one thread each).
#
# The fault takes the reset off the request register's valid flop. At four
# lanes request_take is tied to 1, and a cold reset is a core reset too, which
# closes l2_req_ready, so the flop's next state is the same function with or
# without its reset: the patched RTL must equal the clean RTL. At three lanes
# the gearbox holds the flop through a cold reset, and the same proof must
# fail on the flop. The target passes only when both come out so.
EQUIV_BUILD := $(BUILD)/reset_proof
EQUIV_PATCH := tests/faults/request_valid_no_reset.patch

.PHONY: reset-proof
reset-proof:
	@mkdir -p $(EQUIV_BUILD)
	rm -f $(EQUIV_BUILD)/lanes4.rc $(EQUIV_BUILD)/lanes3.rc
	{ formal/reset_equiv.sh 4 $(EQUIV_PATCH) $(EQUIV_BUILD)/lanes4 > $(EQUIV_BUILD)/lanes4.txt 2>&1; echo $$? > $(EQUIV_BUILD)/lanes4.rc; } & \
	{ formal/reset_equiv.sh 3 $(EQUIV_PATCH) $(EQUIV_BUILD)/lanes3 > $(EQUIV_BUILD)/lanes3.txt 2>&1; echo $$? > $(EQUIV_BUILD)/lanes3.rc; } & \
	wait
	@cat $(EQUIV_BUILD)/lanes4.txt $(EQUIV_BUILD)/lanes3.txt
	@test "$$(cat $(EQUIV_BUILD)/lanes4.rc)" = 0 && grep -q "^EQUIV PASS 4 lanes" $(EQUIV_BUILD)/lanes4.txt \
		|| { echo "RESET PROOF FAIL: the patched four-lane RTL was not proven equal to the clean one"; exit 1; }
	@test "$$(cat $(EQUIV_BUILD)/lanes3.rc)" = 1 && grep -q "^EQUIV FAIL 3 lanes: [0-9]* of" $(EQUIV_BUILD)/lanes3.txt \
		&& grep -q "request_valid" $(EQUIV_BUILD)/lanes3.txt \
		|| { echo "RESET PROOF FAIL: the three-lane proof did not fail on request_valid"; exit 1; }
	@echo "RESET PROOF PASS: equal at four lanes, request_valid unproven at three"
