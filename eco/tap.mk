# The TAP's update edge and BIST status (releases 1.6 and 2.1): the
# sources of revision 2 and of the three-way derivative with the patches
# of eco/tap/ applied. Included by the Makefile after eco/3way.mk; every
# rule runs from the root of the checkout.

TAP_BUILD      ?= build/tap
TAP_SRC        ?= $(TAP_BUILD)/src
TAP_3WAY_SRC   ?= $(TAP_BUILD)/src-3way
TAP_PATCHES      := $(sort $(wildcard eco/tap/rtl-*.patch)) $(sort $(wildcard eco/tap/tb-*.patch))
TAP_3WAY_PATCHES := $(sort $(wildcard eco/tap/3way/rtl-*.patch)) $(sort $(wildcard eco/tap/3way/tb-*.patch))

.PHONY: tap-src tap-3way-src

# Copies of the released sources with the patches applied, remade when the
# contents of their inputs change. A file whose contents come out the same
# keeps its date, so that a change to the testbench alone does not lay the
# tops out again. The bench runs are those of each release.
tap-src: $(TAP_SRC)/inputs.sha256
$(TAP_SRC)/inputs.sha256: rev2-src
	mkdir -p $(@D)
	sha256sum $(REV2_SRC)/inputs.sha256 $(TAP_PATCHES) eco/design.py eco/tap.mk > $(TAP_BUILD)/src.sha256.new
	if cmp -s $(TAP_BUILD)/src.sha256.new $@; then rm $(TAP_BUILD)/src.sha256.new; else \
	    rm -rf $(TAP_SRC).new && mkdir -p $(TAP_SRC).new && cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tb $(TAP_SRC).new/ && \
	    for patch in $(TAP_PATCHES); do \
	        patch -s -d $(TAP_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	    done && \
	    rsync -rc --delete --exclude '*.json' --exclude inputs.sha256 $(TAP_SRC).new/ $(TAP_SRC)/ && rm -rf $(TAP_SRC).new && \
	    python3 eco/design.py --source $(TAP_SRC) --design design.json --out $(TAP_SRC)/design.json $(REV2_RUNS) && \
	    python3 eco/design.py --source $(TAP_SRC) --design designs/rpe_bank.json --out $(TAP_SRC)/rpe_bank.json $(REV2_RUNS) && \
	    mv $(TAP_BUILD)/src.sha256.new $@; fi

tap-3way-src: $(TAP_3WAY_SRC)/inputs.sha256
$(TAP_3WAY_SRC)/inputs.sha256: 3way-src
	mkdir -p $(@D)
	sha256sum $(THREEWAY_SRC)/inputs.sha256 $(TAP_3WAY_PATCHES) eco/design.py eco/tap.mk > $(TAP_BUILD)/src-3way.sha256.new
	if cmp -s $(TAP_BUILD)/src-3way.sha256.new $@; then rm $(TAP_BUILD)/src-3way.sha256.new; else \
	    rm -rf $(TAP_3WAY_SRC).new && mkdir -p $(TAP_3WAY_SRC).new && cp -r $(THREEWAY_SRC)/rtl $(THREEWAY_SRC)/tb $(TAP_3WAY_SRC).new/ && \
	    for patch in $(TAP_3WAY_PATCHES); do \
	        patch -s -d $(TAP_3WAY_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	    done && \
	    rsync -rc --delete --exclude '*.json' --exclude inputs.sha256 $(TAP_3WAY_SRC).new/ $(TAP_3WAY_SRC)/ && rm -rf $(TAP_3WAY_SRC).new && \
	    python3 eco/design.py --source $(TAP_3WAY_SRC) --design design.json --out $(TAP_3WAY_SRC)/design.json $(THREEWAY_RUNS) && \
	    python3 eco/design.py --source $(TAP_3WAY_SRC) --design designs/rpe_bank.json --out $(TAP_3WAY_SRC)/rpe_bank.json $(THREEWAY_RUNS) && \
	    mv $(TAP_BUILD)/src-3way.sha256.new $@; fi

# The new TAP tests on the released RTL of each part, with only the
# testbench patch applied. They must fail on the run bit written with tck
# stopped and on the status read after a core reset, and on nothing else;
# a pass or any other error stops make.
TAP_BEFORE ?= $(TAP_BUILD)/bench_before
TAP_BEFORE_EXPECTED := 'ERROR tap: run bit written in Update-DR with tck stopped started no run' \
                       'ERROR bist: status after core reset, captured at tck edge'
TAP_BEFORE_ALLOWED  := ERROR (tap: run bit written in Update-DR with tck stopped|bist: status after core reset)

.PHONY: tap-bench-before
tap-bench-before: rev2-src 3way-src
	for part in rev2 3way; do \
	    source=$(REV2_SRC); patches="$(filter eco/tap/tb-%,$(TAP_PATCHES))"; \
	    [ $$part = 3way ] && { source=$(THREEWAY_SRC); patches="$(filter eco/tap/3way/tb-%,$(TAP_3WAY_PATCHES))"; }; \
	    work=$(TAP_BEFORE)/$$part; \
	    rm -rf $$work && mkdir -p $$work/src && cp -r $$source/rtl $$source/tb $$work/src/ || exit 1; \
	    for patch in $$patches; do patch -s -d $$work/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done; \
	    python3 eco/design.py --source $$work/src --design design.json --out $$work/design.json || exit 1; \
	    for test in tap bist; do \
	        python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *sys.argv[2:], *d["bench"]["files"], sep="\n")' \
	            $$work/design.json $$(ls $$work/src/tb/models/*.sv) > $$work/$$test.f; \
	        printf '%s\n' +incdir+$$work/src/tb +test=$$test >> $$work/$$test.f; \
	        $(subst {top},rpe_tb,$(subst {files},$$work/$$test.f,$(SIM_CHECK))) > $$work/$$test.log 2>&1; \
	        grep ' ERROR \|^BENCH' $$work/$$test.log; \
	        ! grep -q '^BENCH PASS' $$work/$$test.log || { echo "tap-bench-before: $$part $$test passed on the released RTL"; exit 1; }; \
	        ! grep ' ERROR ' $$work/$$test.log | grep -Ev '$(TAP_BEFORE_ALLOWED)' || \
	            { echo "tap-bench-before: $$part $$test failed on the lines above, which are of another kind"; exit 1; }; \
	    done; \
	    for pattern in $(TAP_BEFORE_EXPECTED); do \
	        cat $$work/tap.log $$work/bist.log | grep -q "$$pattern" || { echo "tap-bench-before: $$part has no line '$$pattern'"; exit 1; }; \
	    done; \
	done
	@echo "tap-bench-before: both tests fail on the released RTL of revision 2 and of the derivative, as expected"
