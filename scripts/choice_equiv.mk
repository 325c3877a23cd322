CHOICE_EQUIV      ?= build/choice-equiv
CHOICE_EQUIV_SRC  ?= $(THREEWAY_SRC)
CHOICE_EQUIV_CASE  = tests/cases/way_choice
CHOICE_EQUIV_RTL   = rpe_pkg.sv rpe_clock_gate.sv rpe_bank_window.sv rpe_bank_assoc.sv
CHOICE_EQUIV_JOBS ?= 2
CHOICE_EQUIV_RUN   = $(CHOICE_EQUIV)/run

# proofs that must pass, and planted faults that each must give a counterexample
CHOICE_EQUIV_PROOFS = relations24 relations16 choice24 choice16
CHOICE_EQUIV_FAULTS = tie24 rival24 lag24

.PHONY: 3way-choice-equiv

# way choice of the three-way bank against the two-compare reference
3way-choice-equiv: $(if $(filter $(THREEWAY_SRC),$(CHOICE_EQUIV_SRC)),3way-src)
	rm -rf $(CHOICE_EQUIV_RUN) && mkdir -p $(CHOICE_EQUIV_RUN)/rtl $(CHOICE_EQUIV_RUN)/models $(CHOICE_EQUIV_RUN)/faults
	cp $(addprefix $(CHOICE_EQUIV_SRC)/rtl/,$(CHOICE_EQUIV_RTL)) $(CHOICE_EQUIV_RUN)/rtl/
	cp $(CHOICE_EQUIV_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv $(CHOICE_EQUIV_RUN)/models/
	cp $(addprefix $(CHOICE_EQUIV_CASE)/,way_choice.sby way_choice_bench.sv way_choice_reference.sv step_clock.v) $(CHOICE_EQUIV_RUN)/

	# planted faults, one tie in the reference and one in the bank, and view sums a stage late
	patch -s -o - $(CHOICE_EQUIV_CASE)/way_choice_reference.sv < $(CHOICE_EQUIV_CASE)/way_choice_tie.patch \
	    > $(CHOICE_EQUIV_RUN)/faults/way_choice_reference.sv
	sed -e "s/rival_above\[way\] = rival_way\[way\] > WAY_BITS'(way);/rival_above[way] = rival_way[way] < WAY_BITS'(way);/" \
	    $(CHOICE_EQUIV_RUN)/rtl/rpe_bank_assoc.sv > $(CHOICE_EQUIV_RUN)/faults/rival_bank_assoc.sv
	sed -e 's/view_sum\[way\] <= total(decayed_next\[way\]);/view_sum[way] <= total(view_decayed[way]);/' \
	    $(CHOICE_EQUIV_RUN)/rtl/rpe_bank_assoc.sv > $(CHOICE_EQUIV_RUN)/faults/lag_bank_assoc.sv
	! cmp -s $(CHOICE_EQUIV_RUN)/rtl/rpe_bank_assoc.sv $(CHOICE_EQUIV_RUN)/faults/rival_bank_assoc.sv
	! cmp -s $(CHOICE_EQUIV_RUN)/rtl/rpe_bank_assoc.sv $(CHOICE_EQUIV_RUN)/faults/lag_bank_assoc.sv

	# the run's own exit code is not used, since the faults must fail
	cd $(CHOICE_EQUIV_RUN) && sby -j $(CHOICE_EQUIV_JOBS) -f way_choice.sby $(CHOICE_EQUIV_PROOFS) $(CHOICE_EQUIV_FAULTS) \
	    > sby.log 2>&1 || true
	cd $(CHOICE_EQUIV_RUN) && for task in $(CHOICE_EQUIV_PROOFS) $(CHOICE_EQUIV_FAULTS); do \
	    printf '%-12s %s\n' $$task "$$(cat way_choice_$$task/status 2>/dev/null || echo missing)"; \
	    grep -h -E '\] summary: (Elapsed clock|successful proof|engine_0 .* returned|  failed assertion)' way_choice_$$task/logfile.txt 2>/dev/null \
	        | sed 's/^SBY [0-9:]* //'; \
	done > $(abspath $(CHOICE_EQUIV))/choice_equiv.txt
	cat $(CHOICE_EQUIV)/choice_equiv.txt

	cd $(CHOICE_EQUIV_RUN) && status=0 && \
	for task in $(CHOICE_EQUIV_PROOFS); do \
	    grep -q '^PASS ' way_choice_$$task/status 2>/dev/null || { echo "$$task: no proof"; status=1; }; \
	done && \
	for task in $(CHOICE_EQUIV_FAULTS); do \
	    grep -q '^FAIL ' way_choice_$$task/status 2>/dev/null \
	        && grep -q 'summary:   failed assertion way_choice_bench\.' way_choice_$$task/logfile.txt \
	        || { echo "$$task: planted fault not found"; status=1; }; \
	done && exit $$status
