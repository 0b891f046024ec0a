# Release 1.6, the deep-queue derivative: sources and synthesis

# The sources are release 1.5's patched copy with the patches of deep/ applied after those of eco/ and
# eco_minmax/, in a copy of their own, with the testbench cases made again from the patched model
DEEP_BUILD := $(ROP_HOME)/build/deep
DEEP_SRC := build/deep/src
DEEP_PATCHES := $(sort $(wildcard deep/*.patch))
DEEP_RTL_FILES := $(addprefix $(ROP_HOME)/,$(shell python3 -c "import json; print(' '.join(json.load(open('deep/design.json'))['files']))"))
DEEP_MACROS := fakeram_256x128 fakeram7_256x256 fakeram_256x64
DEEP_SDC := constraints/rop_deep_func.sdc

.PHONY: deep-sources deep-synth deep-function deep-outline
deep-sources:
	$(call stage,deep_sources,cat $(ECO_PATCHES) $(WIDE_ECO_PATCHES) $(DEEP_PATCHES) $$(find rtl tb model tests -type f | sort),,\
		rm -rf $(DEEP_SRC) && mkdir -p $(DEEP_SRC) && cp -r rtl tb model tests $(DEEP_SRC)/ && \
		rm -rf $(DEEP_SRC)/tests/cases/check_inputs $(DEEP_SRC)/tests/cases/*.patch && \
		for patch in $(ECO_PATCHES) $(WIDE_ECO_PATCHES) $(DEEP_PATCHES); do \
			echo "deep: applying $$patch"; patch -p1 -s -d $(DEEP_SRC) < $$patch || exit 1; \
		done && \
		python3 $(DEEP_SRC)/tests/gen_cases.py --model $(DEEP_SRC)/model/rop_model.py --out $(DEEP_SRC)/tests/cases)

# Synthesis of the derivative's RTL, with its own SRAM views
deep-synth: deep-sources
	$(call stage,deep_synth,cat $(DEEP_RTL_FILES) deep/design.json $(DEEP_SDC) tools/synth.tcl; echo LANES=$(LANES),,\
		mkdir -p $(DEEP_BUILD)/synth && \
		ROP_HOME=$(ROP_HOME) SYNTH_DIR=$(DEEP_BUILD)/synth RTL_FILES="$(DEEP_RTL_FILES)" LANES=$(LANES) THREADS=$(THREADS) \
		SYNTH_MACROS="$(DEEP_MACROS)" SYNTH_SDC=$(ROP_HOME)/$(DEEP_SDC) taskset -c $(CPUS) $(SYNTH_CMD) > $(DEEP_BUILD)/synth/synth.log 2>&1; status=$$?; \
		grep -E "$(SYNTH_LOG_LINES)" $(DEEP_BUILD)/synth/synth.log; exit $$status)

# Core outline from the derivative's synthesized area: core area = (scan cell area + 11,906.16 um2 of SRAM) / 0.54,
# 1.5:1 tall, in whole sites and rows, with the core inset 2.16 um on every side as in every earlier outline
DEEP_SRAM_AREA := 11906.16
deep-outline: deep-synth
	@awk '/^area/ {area = $$2} /^registers/ {flops = $$2} END { \
		scan = area - $(DEEP_SRAM_AREA) + 0.0729 * flops; core = (scan + $(DEEP_SRAM_AREA)) / 0.54; \
		sites = int(sqrt(core / 1.5) / 0.054 + 0.5); rows = int(1.5 * sqrt(core / 1.5) / 0.27 + 0.5); \
		width = sites * 0.054; height = rows * 0.27; \
		printf "scan cell area %.1f um2, core %.0f um2, %d sites x %d rows = %.3f x %.2f um, die %.3f x %.2f um = %.0f um2\n", \
			scan, core, sites, rows, width, height, width + 4.32, height + 4.32, (width + 4.32) * (height + 4.32) }' \
		$(DEEP_BUILD)/synth/results.txt

# Function checks of the derivative on its patched copy: the patched model's tests, and the lock, design and bench
# checks of its configuration
deep-function: deep-sources
	cd $(DEEP_SRC) && python3 -m pytest -q model
	signoff run signoff/rop_deep.toml --only lock,design,bench -j 4 --out $(ROP_HOME)/build/ci/deep_function
