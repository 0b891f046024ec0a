# Release 1.6, the deep-queue derivative: layout

# The derivative's netlist in the tall slot with the spare cells of release 1.4, through the stock flow with the
# settings of flow/config_deep.mk, as the variant deep
DEEP_RESULTS ?= $(ORFS_WORK)/results/asap7/rop/deep
DEEP_LAYOUT := $(DEEP_BUILD)/flow_layout
DEEP_ORFS = $(call orfs_run,config_deep.mk,$(DEEP_BUILD)/synth/rop.v) FLOW_VARIANT=deep

# Lines under one heading in the three configuration files that the variant reads
deep_section = awk 'FNR == 1 {last = ""} last == "" && /^\# / {on = ($$0 == "\# $(1)")} on; {last = $$0}' \
	flow/config.mk flow/config_1_2.mk flow/config_deep.mk

.PHONY: deep-floorplan deep-place deep-cts deep-grt deep-route deep-final deep-figures deep-floorplan-check ci-deep-place

deep-floorplan: deep-synth
	$(call stage,deep_floorplan,$(call deep_section,Netlist and constraints); $(call deep_section,Libraries); \
		$(call deep_section,Floorplan); cat flow/floorplan.tcl flow/macros_deep.tcl flow/pdn.tcl $(DEEP_SDC),deep_synth,\
		mkdir -p $(DEEP_RESULTS) && cp $(DEEP_BUILD)/synth/rop.v $(DEEP_RESULTS)/1_2_yosys.v && \
		cp $(DEEP_SDC) $(DEEP_RESULTS)/1_2_yosys.sdc && $(DEEP_ORFS) do-1_synth do-floorplan)

deep-place: deep-floorplan
	$(call stage,deep_place,$(call deep_section,Placement); cat flow/pins_deep.tcl flow/scan_stitch.tcl \
		flow/scan_enable.tcl flow/place_wide.tcl flow/spare_cells.tcl,deep_floorplan,\
		$(DEEP_ORFS) do-place)

deep-cts: deep-place
	$(call stage,deep_cts,$(call deep_section,Clock tree); cat flow/pre_cts.tcl flow/post_cts_wide.tcl flow/spare_flops.tcl \
		flow/post_cts_1_3.tcl flow/sram_clocks.tcl flow/sram_schedule.tcl flow/vt_swap.tcl flow/scan_restitch.tcl \
		tools/pnr_hooks.tcl,deep_place,\
		$(DEEP_ORFS) do-cts)

deep-grt: deep-cts
	$(call stage,deep_grt,$(call deep_section,Routing); cat flow/post_grt_1_2.tcl tools/pnr_hooks.tcl,deep_cts,\
		$(DEEP_ORFS) do-5_1_grt)

deep-route: deep-grt
	$(call stage,deep_route,true,deep_grt,\
		$(DEEP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

deep-final: deep-route
	$(call stage,deep_final,cat flow/final.tcl flow/final_rcx.tcl; $(call deep_section,Final report),deep_route,\
		$(DEEP_ORFS) do-final do-gds)

# Floorplan figures, timing at SS and a picture of a saved stage of the derivative, into build/deep/flow_layout:
# make deep-figures STAGE=3_place (4_cts, 5_1_grt, 6_final)
deep-figures:
	mkdir -p $(DEEP_LAYOUT)
	$(MAKE) --no-print-directory floorplan-figures STAGE=$(STAGE) RESULTS=$(DEEP_RESULTS) FLOW_BUILD=$(DEEP_LAYOUT)
	$(MAKE) --no-print-directory timing STAGE=$(STAGE) MODE=deep_func RESULTS=$(DEEP_RESULTS) FLOW_BUILD=$(DEEP_LAYOUT) \
		VALUE_CONFIG=config_deep.mk
	$(MAKE) --no-print-directory image STAGE=$(STAGE) RESULTS=$(DEEP_RESULTS) FLOW_BUILD=$(DEEP_LAYOUT) \
		VALUE_CONFIG=config_deep.mk

# Floorplan check of a saved stage of the derivative with its outline and SRAMs, the legalized placement unless
# FLOORPLAN_DB is given: make deep-floorplan-check FLOORPLAN_DB=$(DEEP_RESULTS)/6_final.odb for the routed one
deep-floorplan-check:
	PLACED_DB=$(if $(filter command line,$(origin FLOORPLAN_DB)),$(FLOORPLAN_DB),$(DEEP_RESULTS)/3_place.odb) \
	SYNTH_RESULTS=$(DEEP_BUILD)/synth/results.txt FLOORPLAN_CONFIG=flow/config_deep.mk FLOORPLAN_OUTLINE=deep \
	$(PNR_CMD) scripts/check_floorplan.tcl

# Placement of the derivative with the checks that CI holds it to: the flow's on the global placement, and the
# floorplan and spare checks on the legalized one. The floorplan check must also fail on a copy with the upper
# source buffer upside down, and the spare check on a copy with one spare input untied.
ci-deep-place: VALUE_CONFIG = config_deep.mk
ci-deep-place: deep-place
	mkdir -p $(DEEP_LAYOUT)
	CORNER_LIBS="$(call orfs_value,SLOW_LIB_FILES)" PLACED_DB=$(DEEP_RESULTS)/3_3_place_gp.odb \
	ROP_SDC=$(ROP_HOME)/$(DEEP_SDC) $(PNR_CMD) flow/ci_checks.tcl
	$(MAKE) --no-print-directory deep-floorplan-check FLOORPLAN_DB=$(DEEP_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(DEEP_RESULTS)/3_place.odb
	PLACED_DB=$(DEEP_RESULTS)/3_place.odb UNTIED_DB=$(DEEP_LAYOUT)/untied_spare.odb $(PNR_CMD) scripts/untie_spare.tcl
	@if $(MAKE) --no-print-directory check-spares SPARE_DB=$(DEEP_LAYOUT)/untied_spare.odb > $(DEEP_LAYOUT)/untied_spare.txt 2>&1; then \
		echo "ci-deep-place: FAIL the spare check passed a spare with an untied input"; exit 1; fi; \
	grep "FAIL" $(DEEP_LAYOUT)/untied_spare.txt | head -3; \
	grep -q "^FAIL: .* spare inputs open" $(DEEP_LAYOUT)/untied_spare.txt || \
		{ echo "ci-deep-place: FAIL the spare check failed on the untied copy for another reason"; exit 1; }; \
	echo "ci-deep-place: the spare check fails on the untied copy, as it must"
	PLACED_DB=$(DEEP_RESULTS)/3_place.odb TURNED_DB=$(DEEP_LAYOUT)/turned_source.odb TURN_MACRO=u_source0_buffer.u_ram \
	TURN_ORIENT=R180 $(PNR_CMD) scripts/turn_macro.tcl
	@if $(MAKE) --no-print-directory deep-floorplan-check FLOORPLAN_DB=$(DEEP_LAYOUT)/turned_source.odb \
		> $(DEEP_LAYOUT)/turned_source.txt 2>&1; then \
		echo "ci-deep-place: FAIL the floorplan check passed an upside-down source buffer"; exit 1; fi; \
	grep "^FAIL" $(DEEP_LAYOUT)/turned_source.txt | head -3; \
	grep -q "^FAIL: .* color pins more than 1 um off the height of their write pin" $(DEEP_LAYOUT)/turned_source.txt && \
	grep -q "^FAIL: u_source0_buffer.* read pins away from mid-height" $(DEEP_LAYOUT)/turned_source.txt || \
		{ echo "ci-deep-place: FAIL the floorplan check failed on the turned copy for another reason"; exit 1; }; \
	echo "ci-deep-place: the floorplan check fails on the turned copy, as it must"
