# Release 1.4: the 1.25 GHz speed grade of revision 2. The grade is built
# again from synthesis, in a folder of its own, by the scripts of the 1.0
# flow and the spare and decap stages of 1.2, with the settings below; the
# files of 1.0 to 1.3 build as before. Included by the Makefile after
# flow/rev2.mk; every rule runs from the root of the checkout.

GRADE_BUILD  ?= build/grade
GRADE_BANK   := $(GRADE_BUILD)/rpe_bank
GRADE_TOP    := $(GRADE_BUILD)/rpe_top
GRADE_SPARE  := $(GRADE_BUILD)/spare

# the grade's settings: the core clock in ps (func and bist; the SDCs read
# it from RPE_CORE_PERIOD), and the register files' power for the drop,
# the specification's at 1.125 GHz scaled with the clock
GRADE_PERIOD      := 800.0
GRADE_MACRO_POWER := fakeregfile_128x64 0.004444 fakeregfile_32x46 0.001667

# Every stage of the grade runs in a make of its own, with the 1.0 and 1.2
# rules pointed at the grade's folders and sources. Synthesis follows a
# copy of the settings that is rewritten only when they change.
GRADE_SETTINGS := $(GRADE_BUILD)/grade.settings
GRADE_VARS = RPE_CORE_PERIOD=$(GRADE_PERIOD) \
             BANK=$(GRADE_BANK) BANK_RTL="$(REV2_BANK_FILES)" BANK_SYNTH_SETTINGS=$(GRADE_SETTINGS) \
             BANK_MACRO_POWER="$(GRADE_MACRO_POWER)" \
             TOP_BUILD=$(GRADE_TOP) TOP_RTL="$$(echo $(REV2_TOP_RTL))" TOP_SYNTH_SETTINGS=$(GRADE_SETTINGS) \
             TOP_BANK_VIEWS=$(GRADE_SPARE)/rpe_bank/abstract TOP_BANK_GDS=$(GRADE_SPARE)/rpe_bank/final.gds \
             SPARE_BUILD=$(GRADE_SPARE) SPARE_BANK_START=$(GRADE_BANK) SPARE_TOP_START=$(GRADE_TOP)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-settings grade-bank grade-bank-% grade-spare-bank grade-top grade-top-% grade-spare-top grade

grade-settings: rev2-src
	mkdir -p $(GRADE_BUILD)
	echo 'period $(GRADE_PERIOD) macro power $(GRADE_MACRO_POWER)' > $(GRADE_SETTINGS).new
	if cmp -s $(GRADE_SETTINGS).new $(GRADE_SETTINGS); then rm $(GRADE_SETTINGS).new; else mv $(GRADE_SETTINGS).new $(GRADE_SETTINGS); fi

# the bank: synthesis to the routed layout, then its spare groups and decap
grade-bank: grade-settings
	$(GRADE_MAKE) bank
grade-bank-%: grade-settings
	$(GRADE_MAKE) bank-$*
grade-spare-bank: grade-bank
	$(GRADE_MAKE) spare-bank

# the top with eight copies of the grade's bank, then its spare groups and decap
grade-top: grade-spare-bank
	$(GRADE_MAKE) top-gds top-picture
grade-top-%: grade-settings
	$(GRADE_MAKE) top-$*
grade-spare-top: grade-top
	$(GRADE_MAKE) spare-top

grade: grade-spare-top
