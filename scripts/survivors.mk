SURVIVORS         ?= build/survivors
SURVIVORS_RTL     ?= build/3way/src/rtl
SURVIVORS_INPUTS  ?= tests/cases/survivors
SURVIVORS_JOBS    ?= 3
SURVIVORS_TIMEOUT ?= 200

.PHONY: 3way-survivors

# Each case is a miter of the unmutated and the mutated unit under the specification's input
# rules. Cases marked fail must end in a counterexample, so the check is seen to find a
# difference where there is one.
3way-survivors:
	test -f $(SURVIVORS_RTL)/rpe_bank.sv
	mkdir -p $(SURVIVORS)
	python3 scripts/survivors.py --rtl $(SURVIVORS_RTL) --inputs $(SURVIVORS_INPUTS) \
	    --cases $(SURVIVORS_INPUTS)/cases.txt --work $(SURVIVORS)/work --jobs $(SURVIVORS_JOBS) \
	    --timeout $(SURVIVORS_TIMEOUT) --report $(SURVIVORS)/report.txt
