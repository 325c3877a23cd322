# The three-way derivative (release 2.0): its sources and testbench, from
# revision 2. Included by the Makefile after eco/rev2.mk; every rule runs
# from the root of the checkout.

THREEWAY_BUILD ?= build/3way
THREEWAY_SRC   ?= $(THREEWAY_BUILD)/src
THREEWAY_RTL_PATCHES := $(sort $(wildcard eco/3way/rtl-*.patch))
THREEWAY_TB_PATCHES  := $(sort $(wildcard eco/3way/tb-*.patch))

.PHONY: 3way-src

# A copy of revision 2's sources with the patches of eco/3way/ applied,
# remade when the contents of its inputs change.
THREEWAY_RUNS := $(REV2_RUNS)
3way-src: $(THREEWAY_SRC)/inputs.sha256
$(THREEWAY_SRC)/inputs.sha256: rev2-src
	mkdir -p $(@D)
	sha256sum $(REV2_SRC)/inputs.sha256 $(THREEWAY_RTL_PATCHES) $(THREEWAY_TB_PATCHES) eco/design.py eco/3way.mk > $(THREEWAY_BUILD)/src.sha256.new
	if cmp -s $(THREEWAY_BUILD)/src.sha256.new $@; then rm $(THREEWAY_BUILD)/src.sha256.new; else \
	    rm -rf $(THREEWAY_SRC) && mkdir -p $(THREEWAY_SRC) && cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tb $(THREEWAY_SRC)/ && \
	    for patch in $(THREEWAY_RTL_PATCHES) $(THREEWAY_TB_PATCHES); do \
	        patch -s -d $(THREEWAY_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	    done && \
	    python3 eco/design.py --source $(THREEWAY_SRC) --design design.json --out $(THREEWAY_SRC)/design.json $(THREEWAY_RUNS) && \
	    python3 eco/design.py --source $(THREEWAY_SRC) --design designs/rpe_bank.json --out $(THREEWAY_SRC)/rpe_bank.json $(THREEWAY_RUNS) && \
	    mv $(THREEWAY_BUILD)/src.sha256.new $@; fi


# The three-way cases on revision 2's RTL, with only the testbench patches
# of the derivative applied. They must fail on the hit of a third entry,
# and every failure must be one of the cases' stated verdicts, writes or
# parity drop counts; a pass, a failure of the reference model or any other
# error stops make.
THREEWAY_BEFORE ?= $(THREEWAY_BUILD)/bench_before
THREEWAY_BEFORE_EXPECTED := 'ways: [0-9]* checks failed' \
                            'ERROR ways: /24 third entry, spacing 6: first tag again: verdict ' \
                            'ERROR ways: /16 third entry, spacing 6: first tag again: verdict '
THREEWAY_BEFORE_ALLOWED  := ways: [0-9]+ checks failed|ERROR ways: /(24|16) [a-z0-9 ]+, spacing [1-8]: ([a-z0-9 ]+: (verdict \{|the write of )|PARITY_DROPS at level [01] rose by)

# The three-way cases on revision 2's RTL, with only the testbench patch
# of the derivative applied. They must fail on the third entry of a set,
# which the two-way part evicts, and on nothing but their own stated
# checks; a pass or any other error stops make.
.PHONY: 3way-bench-before
3way-bench-before: rev2-src
	rm -rf $(THREEWAY_BEFORE) && mkdir -p $(THREEWAY_BEFORE)/src
	cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tb $(THREEWAY_BEFORE)/src/
	for patch in $(THREEWAY_TB_PATCHES); do \
	    patch -s -d $(THREEWAY_BEFORE)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design.py --source $(THREEWAY_BEFORE)/src --design design.json --out $(THREEWAY_BEFORE)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *sys.argv[2:], *d["bench"]["files"], sep="\n")' \
	    $(THREEWAY_BEFORE)/design.json $$(ls $(THREEWAY_BEFORE)/src/tb/models/*.sv) > $(THREEWAY_BEFORE)/files.f
	printf '%s\n' +incdir+$(THREEWAY_BEFORE)/src/tb +test=ways +error_limit=100000 >> $(THREEWAY_BEFORE)/files.f
	$(subst {files},$(THREEWAY_BEFORE)/files.f,$(subst {top},rpe_tb,$(SIM_CHECK))) > $(THREEWAY_BEFORE)/ways.log 2>&1 || true
	grep 'third entry, spacing 6: first tag again\|checks failed\|^SUMMARY\|^BENCH' $(THREEWAY_BEFORE)/ways.log
	! grep -q '^BENCH PASS' $(THREEWAY_BEFORE)/ways.log || { echo "3way-bench-before: the three-way cases passed on revision 2"; exit 1; }
	for pattern in $(THREEWAY_BEFORE_EXPECTED); do \
	    grep -q "$$pattern" $(THREEWAY_BEFORE)/ways.log || { echo "3way-bench-before: no line '$$pattern'"; exit 1; }; \
	done
	! grep 'ERROR' $(THREEWAY_BEFORE)/ways.log | grep -Ev '$(THREEWAY_BEFORE_ALLOWED)' || \
	    { echo "3way-bench-before: the lines above are failures of another kind"; exit 1; }
	@echo "3way-bench-before: the three-way cases fail on revision 2 as expected, $$(grep -c 'ERROR ways: ' $(THREEWAY_BEFORE)/ways.log) stated checks"
