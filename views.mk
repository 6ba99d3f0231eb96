# Hand-off views of the final database. views-only builds them from FINAL_DIR without starting
# the flow. Each timing model is written in a session with its corner alone: with several
# corners loaded, the fast model takes the slow corner's clock-to-output.
.PHONY: views-only views-build views-test-checks
VIEWS ?= build/views$(if $(filter-out base,$(VARIANT)),-$(VARIANT))
FINAL_DIR ?= $(RESULTS)
# grid currents and workload power of the sign-off run's drop analysis, for the feed point table
IR_DIR ?= $(SIGNOFF_OUT)/ir
POWER_TSV ?= $(SIGNOFF_OUT)/power/instances.tsv
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
# the compact level sets SCAN_CHAINS with override, so another build's chains come in as VIEW_CHAINS
VIEW_CHAINS ?= $(SCAN_CHAINS)
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
VIEW_WORK = $(VIEWS)/work

# Both levels' databases keep the RTL's top module. The views are written under the level's own
# cell name, so that the block and the compact derivative, two layouts, do not share one.
VIEW_TOP := remosaic
VIEW_LEVELS := remosaic remosaic_compact
VIEW_OTHERS := $(filter-out $(LEVEL),$(VIEW_LEVELS))
VIEW_CELL = $(VIEWS)/$(LEVEL)
VIEW_COMMA := ,
VIEW_NAMES = $(PYTHON_EXE) scripts/views_check_names.py $(LEVEL) $(VIEW_OTHERS:%=--other %)
VIEW_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(FINAL_DIR)/6_final.odb openroad -threads 4 -no_init -exit
VIEW_STA = PLATFORM_DIR=$(PLATFORM_DIR) CELL=$(LEVEL) NETLIST=$(VIEWS)/6_final.v SPEF=$(VIEW_CELL)_SS.spef \
	sta -threads 4 -no_splash -exit

define view_check
$(2) > $(VIEW_WORK)/check_$(1).log 2>&1 && echo "views: $(1): $$(tail -n 1 $(VIEW_WORK)/check_$(1).log)" || { failed="$$failed $(1)"; echo "views: $(1): FAILED, $$(tail -n 1 $(VIEW_WORK)/check_$(1).log)"; };
endef

views: final
	@$(MAKE) --no-print-directory views-only

views-only:
	@for file in $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv $(POWER_TSV) $(SIGNOFF_REPORT); do \
		[ -s $$file ] || { echo "views: no $$file: the views take figures from a sign-off run (make signoff)"; exit 1; }; done
	@$(MAKE) --no-print-directory views-build

views-build:
	mkdir -p $(VIEW_WORK)
	cp $(FINAL_DIR)/6_final.gds $(FINAL_DIR)/6_final.v $(VIEWS)/
	LEF=$(VIEW_CELL).lef $(VIEW_OPENROAD) scripts/views_lef.tcl > $(VIEW_WORK)/lef.log 2>&1
	# The kit's extraction rules, as the sign-off extraction reads them; the flow's own reports use the
	# seven-layer copy, in which the pad layer is level 8 and lies right above M7.
	SPEF=$(VIEW_CELL)_SS.spef RCX_RULES=$(KIT)/rcx_patterns.rules $(VIEW_OPENROAD) scripts/views_extract.tcl \
		> $(VIEW_WORK)/extract.log 2>&1
	$(PYTHON_EXE) scripts/views_rename.py $(VIEW_TOP) $(LEVEL) $(VIEWS)/6_final.gds $(VIEWS)/6_final.v \
		$(VIEW_CELL).lef $(VIEW_CELL)_SS.spef > $(VIEW_WORK)/rename.log 2>&1 || { cat $(VIEW_WORK)/rename.log; exit 1; }
	# the extraction rules hold one process corner, so every corner gets the same parasitics
	cp $(VIEW_CELL)_SS.spef $(VIEW_CELL)_FF.spef
	cp $(VIEW_CELL)_SS.spef $(VIEW_CELL)_TT.spef
	MODE=func REMOSAIC_SDC=flow/remosaic.sdc OUTPUT=$(VIEW_CELL)_func.sdc MODEL_SDC=$(VIEW_CELL)_model.sdc \
		FIGURES=$(VIEW_WORK)/flat_func.txt $(VIEW_STA) scripts/views_sdc.tcl > $(VIEW_WORK)/sdc_func.log 2>&1
	MODE=shift REMOSAIC_SDC=flow/remosaic.sdc OUTPUT=$(VIEW_CELL)_shift.sdc \
		FIGURES=$(VIEW_WORK)/flat_shift.txt $(VIEW_STA) scripts/views_sdc.tcl > $(VIEW_WORK)/sdc_shift.log 2>&1
	# each model: write_timing_model's raw model, then its arcs moved to the flat timing port by
	# port, as a late model (setup) and an early model (hold)
	for corner in SS FF TT; do \
		CORNER=$$corner MODE=func SDC=$(VIEW_CELL)_model.sdc REPORT=$(VIEW_WORK)/model_$$corner.txt \
			MODEL=$(VIEW_WORK)/raw_$$corner.lib $(VIEW_STA) scripts/views_timing.tcl > $(VIEW_WORK)/model_$$corner.log 2>&1 || exit 1; \
		CORNER=$$corner MODEL=$(VIEW_WORK)/raw_$$corner.lib SDC=$(VIEW_CELL)_model.sdc FLAT=$(VIEW_WORK)/model_$$corner.txt \
			WORK=$(VIEW_WORK) DELTAS=$(VIEW_WORK)/deltas_$$corner.txt $(VIEW_STA) scripts/views_calibrate.tcl \
			> $(VIEW_WORK)/calibrate_$$corner.log 2>&1 || { tail -n 3 $(VIEW_WORK)/calibrate_$$corner.log; exit 1; }; \
		$(PYTHON_EXE) scripts/views_calibrate.py $(VIEW_WORK)/raw_$$corner.lib $(VIEW_WORK)/deltas_$$corner.txt \
			$(VIEW_CELL)_$$corner.lib $(VIEW_CELL)_$${corner}_early.lib || exit 1; \
	done
	for run in func_SS func_FF shift_SS shift_FF; do \
		CORNER=$${run#*_} MODE=$${run%_*} SDC=$(VIEW_CELL)_$${run%_*}.sdc REPORT=$(VIEW_WORK)/standalone_$$run.txt \
			$(VIEW_STA) scripts/views_timing.tcl > $(VIEW_WORK)/standalone_$$run.log 2>&1 || exit 1; \
	done
	cp $(VIEW_CHAINS) $(VIEWS)/scan_chains.txt
	# the spare map: each group's place and cells, each spare flop's clock; none in use on the base,
	# while a change's views list the spares that it took
	REQUIRE_FREE=$(if $(filter $(RESULTS),$(FINAL_DIR)),1,0) OUTPUT=$(VIEWS)/spares.txt $(VIEW_OPENROAD) scripts/spare_map.tcl > $(VIEW_WORK)/spares.log 2>&1 \
		|| { tail -n 3 $(VIEW_WORK)/spares.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/views_figures.py --signoff $(SIGNOFF_REPORT) \
		--limits signoff/$(LEVEL).limits.toml $(VIEW_CELL).lef $(SOURCES) $(IR_DIR) $(POWER_TSV) $(VIEWS)/scan_chains.txt $(VIEWS)/figures.rst \
		$(VIEW_WORK)/model_SS.txt $(VIEW_WORK)/model_FF.txt $(VIEW_WORK)/model_TT.txt -- \
		$(VIEW_WORK)/standalone_func_SS.txt $(VIEW_WORK)/standalone_func_FF.txt
	@failed=""; \
	$(call view_check,gds,$(PYTHON_EXE) scripts/check_gds_layers.py $(VIEWS)/6_final.gds) \
	$(call view_check,lef,$(PYTHON_EXE) scripts/views_check_lef.py $(VIEW_CELL).lef $(VIEWS)/6_final.v) \
	$(call view_check,liberty,$(PYTHON_EXE) scripts/views_check_liberty.py $(VIEWS)/6_final.v \
		$(foreach corner,SS FF TT,$(VIEW_CELL)_$(corner).lib $(VIEW_CELL)_$(corner)_early.lib)) \
	$(foreach corner,SS FF TT,$(call view_check,model-$(corner),CORNER=$(corner) MODEL=$(VIEW_CELL)_$(corner).lib \
		EARLY=$(VIEW_CELL)_$(corner)_early.lib SDC=$(VIEW_CELL)_model.sdc \
		FLAT=$(VIEW_WORK)/model_$(corner).txt WORK=$(VIEW_WORK) $(VIEW_STA) scripts/views_check_model.tcl)) \
	$(call view_check,sdc,$(PYTHON_EXE) scripts/views_check_sdc.py --signoff $(SIGNOFF_REPORT) $(VIEW_WORK)/flat_func.txt $(VIEW_WORK)/flat_shift.txt \
		-- $(VIEW_WORK)/standalone_*.txt) \
	$(call view_check,names,$(VIEW_NAMES) $(VIEWS)) \
	if [ -n "$$failed" ]; then echo "views: checks failed:$$failed (logs in $(VIEW_WORK))"; exit 1; fi; \
	echo "views: every check passed"

# each views check must fail on its broken copy of the views, after views or views-only
views-test-checks: TESTS = $(VIEWS)/tests
views-test-checks: VIEW_OTHER = $(firstword $(VIEW_OTHERS))
views-test-checks:
	@mkdir -p $(TESTS)
	$(PYTHON_EXE) tests/cases/views_cases.py $(VIEWS) $(TESTS) $(LEVEL) $(VIEW_OTHER)
	$(call fails_with,$(PYTHON_EXE) scripts/views_check_lef.py $(TESTS)/views_pin_moved.lef $(VIEWS)/6_final.v,views_pin_moved,FAIL: pin pix_in_valid on the north edge on M5)
	$(call fails_with,$(PYTHON_EXE) scripts/views_check_liberty.py $(VIEWS)/6_final.v $(TESTS)/views_arc_missing.lib,views_arc_missing,port pix_in_valid: missing \[setup_rising to clk_pix\])
	$(call fails_with,CORNER=FF MODEL=$(TESTS)/views_outputs_unclocked.lib EARLY=$(VIEW_CELL)_FF_early.lib SDC=$(VIEW_CELL)_model.sdc FLAT=$(VIEW_WORK)/model_FF.txt WORK=$(TESTS) $(VIEW_STA) scripts/views_check_model.tcl,views_outputs_unclocked,pix_out  *setup model  *none)
	$(call fails_with,CORNER=SS MODEL=$(VIEW_WORK)/raw_SS.lib EARLY=$(VIEW_WORK)/raw_SS.lib SDC=$(VIEW_CELL)_model.sdc FLAT=$(VIEW_WORK)/model_SS.txt WORK=$(TESTS) $(VIEW_STA) scripts/views_check_model.tcl,views_model_raw,more than 3.0 ps apart)
	CORNER=SS MODE=func SDC=$(TESTS)/views_no_hold_uncertainty.sdc REPORT=$(TESTS)/views_no_hold_uncertainty.txt \
		$(VIEW_STA) scripts/views_timing.tcl > $(TESTS)/views_no_hold_uncertainty.build.log 2>&1
	$(call fails_with,$(PYTHON_EXE) scripts/views_check_sdc.py $(VIEW_WORK)/flat_func.txt -- $(TESTS)/views_no_hold_uncertainty.txt,views_no_hold_uncertainty,func SS hold .*FAIL)
	awk -F '\t' 'BEGIN {OFS = FS} NR > 1 {$$NF = $$NF / 2} {print}' $(POWER_TSV) > $(TESTS)/views_half_power.tsv
	$(call fails_with,PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/views_figures.py --limits signoff/$(LEVEL).limits.toml $(VIEW_CELL).lef $(SOURCES) $(IR_DIR) $(TESTS)/views_half_power.tsv $(VIEWS)/scan_chains.txt $(TESTS)/figures.rst $(VIEW_WORK)/model_SS.txt -- $(VIEW_WORK)/standalone_func_SS.txt,views_feed_current,VDD feeds carry .* the workload power draws)
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["clock_arrival_clk_pix_func_SS_ns"] += 0.010; json.dump(report, open(sys.argv[2], "w"))' \
		$(SIGNOFF_REPORT) $(TESTS)/views_arrival_moved.json
	$(call fails_with,PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/views_figures.py --signoff $(TESTS)/views_arrival_moved.json --limits signoff/$(LEVEL).limits.toml $(VIEW_CELL).lef $(SOURCES) $(IR_DIR) $(POWER_TSV) $(VIEWS)/scan_chains.txt $(TESTS)/figures.rst $(VIEW_WORK)/model_SS.txt $(VIEW_WORK)/model_FF.txt -- $(VIEW_WORK)/standalone_func_SS.txt,views_arrival_moved,clk_pix SS insertion .* sign-off)
	# each view under the other level's cell name
	cp $(VIEWS)/6_final.gds $(TESTS)/views_other_name.gds
	cp $(VIEW_CELL)_SS.spef $(TESTS)/views_other_name.spef
	$(PYTHON_EXE) scripts/views_rename.py $(LEVEL) $(VIEW_OTHER) $(TESTS)/views_other_name.gds $(TESTS)/views_other_name.spef \
		> $(TESTS)/views_other_name.build.log 2>&1
	$(call fails_with,$(VIEW_NAMES) $(TESTS)/views_other_name.lef,views_other_name_lef,LEF MACRO $(VIEW_OTHER)$(VIEW_COMMA) not $(LEVEL))
	$(call fails_with,$(VIEW_NAMES) $(TESTS)/views_other_name.v,views_other_name_v,Verilog top module $(VIEW_OTHER)$(VIEW_COMMA) not $(LEVEL))
	$(call fails_with,$(VIEW_NAMES) $(TESTS)/views_other_name.lib,views_other_name_lib,Liberty cell $(VIEW_OTHER)$(VIEW_COMMA) not $(LEVEL))
	$(call fails_with,$(VIEW_NAMES) $(TESTS)/views_other_name.gds,views_other_name_gds,GDS top cell $(VIEW_OTHER)$(VIEW_COMMA) not $(LEVEL))
	$(call fails_with,$(VIEW_NAMES) $(TESTS)/views_other_name.spef,views_other_name_spef,SPEF \*DESIGN $(VIEW_OTHER)$(VIEW_COMMA) not $(LEVEL))
	$(call fails_with,$(VIEW_NAMES) $(TESTS)/views_other_name.sdc,views_other_name_sdc,SDC current_design $(VIEW_OTHER)$(VIEW_COMMA) not $(LEVEL))
	@echo "views-test-checks: every views check failed on its broken input"
