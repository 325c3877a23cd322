# The derivative's routed bank against its RTL, with the scan enable held
# low and the scan outputs taken off both sides, as in bank-equiv.
# Included by the Makefile after flow/3way.mk; every rule runs from the
# root of the checkout.

BANK_POINTS         ?= build/bank-points
BANK_POINTS_NETLIST ?= $(THREEWAY_SIGNOFF_BANK)/layout/final.v
BANK_POINTS_VIEWS    = $(THREEWAY_BANK)/views/fakeregfile_128x64.lib $(THREEWAY_BANK)/views/fakeregfile_32x46.lib
BANK_POINTS_THREADS ?= 3
BANK_POINTS_WALL    ?= 3600

# The parity trees over the register-file read words and the write-back
# parity bits are where a proof with a small conflict limit stops, so the
# budget is an hour and an undecided end fails like a difference.
define bank_points_proof
	rm -rf $(1) && mkdir -p $(1)/in
	$(call SYNTH_REF,$(LIBS_SS) $(BANK_POINTS_VIEWS)) --top rpe_bank --threads $(BANK_POINTS_THREADS) -o $(1)/in/ref.v \
	    --findings $(1)/findings.txt $(THREEWAY_BANK_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(2) $(1)/in/net.v scan_out
	cp -r $(THREEWAY_BANK)/synth/stages $(1)/in/stages
	tclsh tools/equiv_job.tcl $(1)/job.yaml rpe_bank "$(LIBS_SS) $(realpath $(BANK_POINTS_VIEWS))" clk scan_en
	sed -i -e 's/^threads: .*/threads: $(BANK_POINTS_THREADS)/' \
	    -e 's/^budget_wall_s: .*/budget_wall_s: $(BANK_POINTS_WALL)/' $(1)/job.yaml
	( cd "$$(realpath $(1))" && exec $(EQUIV) --config job.yaml > run.txt 2>&1 ); echo $$? > $(1)/exit.txt
	tail -3 $(1)/run.txt
endef

.PHONY: 3way-bank-equiv-final 3way-bank-equiv-final-selftest

3way-bank-equiv-final:
	$(call bank_points_proof,$(BANK_POINTS)/final,$(BANK_POINTS_NETLIST))
	test "$$(cat $(BANK_POINTS)/final/exit.txt)" = 0

# The root XOR of the parity over way 0's /24 read word is turned into an
# XNOR, which inverts u_level24.fetch_failed[0] and must end as a difference.
BANK_POINTS_FLOP := \u_level24.fetch_failed[0]$$_DFF_P_
3way-bank-equiv-final-selftest:
	rm -rf $(BANK_POINTS)/selftest && mkdir -p $(BANK_POINTS)/selftest
	python3 -c 'import re, sys; \
	    text = open(sys.argv[1]).read(); \
	    flop = re.search(re.escape(sys.argv[3]) + r" *\([^;]*?\.D\(([^)]+)\)", text); \
	    gate = r"XOR2(x\w+\s+\S+\s+\([^;]*?\.Y\(" + re.escape(flop.group(1)) + r"\)[^;]*;)"; \
	    text, count = re.subn(gate, r"XNOR2\1", text); \
	    sys.exit(f"no single XOR drives {flop.group(1)}") if count != 1 else None; \
	    open(sys.argv[2], "w").write(text)' \
	    $(BANK_POINTS_NETLIST) $(BANK_POINTS)/selftest/bad.v '$(BANK_POINTS_FLOP)'
	$(call bank_points_proof,$(BANK_POINTS)/selftest/proof,$(BANK_POINTS)/selftest/bad.v)
	test "$$(cat $(BANK_POINTS)/selftest/proof/exit.txt)" = 1
