# Revision 2 of the engine (release 1.3): its sources and testbench.
# Included by the Makefile after flow/spare.mk; every rule runs from the
# root of the checkout.

REV2_BUILD ?= build/rev2
REV2_SRC   ?= $(REV2_BUILD)/src
REV2_BANK  ?= $(REV2_BUILD)/rpe_bank
REV2_TOP   ?= $(REV2_BUILD)/rpe_top
REV2_RTL_PATCHES := $(sort $(wildcard eco/rev2/rtl-*.patch))
REV2_TB_PATCHES  := $(sort $(wildcard eco/rev2/tb-*.patch))

.PHONY: rev2-src

# Revision 2 is a copy of the 1.1 sources with the patches of eco/rev2/
# applied after those of eco/, remade when the contents of its inputs change.
# The sign-off command takes at most 12 bench runs, so the second seed of
# the spacing run gives way to the revision run.
REV2_RUNS := --plusargs "+test=revision" --drop "+test=spacing +seed=2"
rev2-src: $(REV2_SRC)/inputs.sha256
$(REV2_SRC)/inputs.sha256: eco-src
	mkdir -p $(@D)
	sha256sum $(ECO_SRC)/inputs.sha256 $(REV2_RTL_PATCHES) $(REV2_TB_PATCHES) eco/design.py eco/rev2.mk > $(REV2_BUILD)/src.sha256.new
	if cmp -s $(REV2_BUILD)/src.sha256.new $@; then rm $(REV2_BUILD)/src.sha256.new; else \
	    rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(REV2_SRC)/ && \
	    for patch in $(REV2_RTL_PATCHES) $(REV2_TB_PATCHES); do \
	        patch -s -d $(REV2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	    done && \
	    python3 eco/design.py --source $(REV2_SRC) --design design.json --out $(REV2_SRC)/design.json $(REV2_RUNS) && \
	    python3 eco/design.py --source $(REV2_SRC) --design designs/rpe_bank.json --out $(REV2_SRC)/rpe_bank.json $(REV2_RUNS) && \
	    mv $(REV2_BUILD)/src.sha256.new $@; fi


# The revision test on the revision 1 RTL, with only the testbench patches
# of revision 2 applied. It must fail on the /8 scores and on both
# identifiers, and on nothing else; a pass or any other error stops make.
REV2_BEFORE ?= $(REV2_BUILD)/bench_before
REV2_BEFORE_EXPECTED := 'revision: [0-9]* checks failed' 'ERROR revision: /8 example, descriptor 1: ' \
                        'ERROR revision: ID reads 0x52504531' 'ERROR revision: IDCODE instruction 0x15250001'
REV2_BEFORE_ALLOWED  := revision: [0-9]* checks failed|ERROR revision: (/8 |ID reads|IDCODE )|ERROR verdict for

.PHONY: rev2-bench-before
rev2-bench-before: eco-src
	rm -rf $(REV2_BEFORE) && mkdir -p $(REV2_BEFORE)/src
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(REV2_BEFORE)/src/
	for patch in $(REV2_TB_PATCHES); do \
	    patch -s -d $(REV2_BEFORE)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design.py --source $(REV2_BEFORE)/src --design design.json --out $(REV2_BEFORE)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *sys.argv[2:], *d["bench"]["files"], sep="\n")' \
	    $(REV2_BEFORE)/design.json $$(ls $(REV2_BEFORE)/src/tb/models/*.sv) > $(REV2_BEFORE)/files.f
	printf '%s\n' +incdir+$(REV2_BEFORE)/src/tb +test=revision >> $(REV2_BEFORE)/files.f
	$(subst {files},$(REV2_BEFORE)/files.f,$(subst {top},rpe_tb,$(SIM_CHECK))) > $(REV2_BEFORE)/revision.log 2>&1 || true
	grep 'revision:\|^BENCH' $(REV2_BEFORE)/revision.log
	! grep -q '^BENCH PASS' $(REV2_BEFORE)/revision.log || { echo "rev2-bench-before: the revision test passed on revision 1"; exit 1; }
	for pattern in $(REV2_BEFORE_EXPECTED); do \
	    grep -q "$$pattern" $(REV2_BEFORE)/revision.log || { echo "rev2-bench-before: no line '$$pattern'"; exit 1; }; \
	done
	! grep 'ERROR' $(REV2_BEFORE)/revision.log | grep -Ev '$(REV2_BEFORE_ALLOWED)' || \
	    { echo "rev2-bench-before: the lines above are failures of another kind"; exit 1; }
	@echo "rev2-bench-before: the revision test fails on revision 1 as expected"
