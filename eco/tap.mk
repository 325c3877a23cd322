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
