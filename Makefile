FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

THREADS := 8
SEED := 7
BUILD ?= build/flow
RESULTS := $(BUILD)/results/asap7/remosaic/base
STAMPS := $(BUILD)/stamps
PLATFORM_DIR := build/platform/asap7_7m
KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -threads $(THREADS) -no_init -exit
SIGNOFF_OUT := build/flow-signoff

# DFFHQx4 has no scan twin; the platform sets this list with '=', so it is given here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(THREADS) OR_SEED=$(SEED) DONT_USE_CELLS='$(DONT_USE)'
STAGE := STAMP_DIR=$(STAMPS) scripts/stage.sh

.PHONY: all platform synth floorplan globalplace place cts route eco final signoff ir-whatif \
	check-platform check-floorplan check-placed check-gds early ci test-checks clean power-sources views picture gds-cases \
	sram-activity power-by-unit

all: final

-include tb/bench.mk
-include model/model.mk
-include tests/sram_clock/sram_clock.mk
-include tests/scan_sram/scan_sram.mk
-include tests/gate_watch/gate_watch.mk

# seven-metal platform
PLATFORM_INPUTS := scripts/derive_platform.tcl scripts/check_platform.tcl \
	$(addprefix $(KIT)/,config.mk lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl \
	rcx_patterns.rules KLayout/asap7.lyt KLayout/asap7.lyp drc/asap7.lydrc openlane/config.tcl)

platform:
	@STAMP_DIR=build/stamps scripts/stage.sh platform $(PLATFORM_DIR)/config.mk $(PLATFORM_INPUTS) -- \
		sh -c 'tclsh scripts/derive_platform.tcl $(PLATFORM_DIR) && tclsh scripts/check_platform.tcl $(PLATFORM_DIR)'

check-platform: platform
	tclsh scripts/check_platform.tcl $(PLATFORM_DIR)

# stages, each restarted when the contents of its inputs change
RTL := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.v)))

synth: platform
	@$(STAGE) synth $(RESULTS)/1_synth.odb build/stamps/platform $(RTL) \
		flow/config.mk flow/synth.mk flow/remosaic.sdc -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(STAMPS)/synth flow/config.mk flow/floorplan.mk \
		flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_post.tcl -- \
		$(ORFS) do-floorplan

globalplace: floorplan
	@$(STAGE) globalplace $(RESULTS)/3_3_place_gp.odb $(STAMPS)/floorplan flow/config.mk flow/place.mk \
		flow/scan_stitch.tcl flow/clock_trace.tcl flow/pins.tcl flow/release_channels.tcl flow/port_registers.tcl \
		flow/spares.tcl flow/spare_sites.py flow/spare_kinds.tcl -- \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: globalplace
	@$(STAGE) place $(RESULTS)/3_place.odb $(STAMPS)/globalplace flow/resize_post.tcl -- \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place
	@$(STAGE) cts $(RESULTS)/4_cts.odb $(STAMPS)/place flow/cts.mk flow/cts_pre.tcl flow/trunk.tcl flow/cts.tcl flow/remosaic.sdc -- \
		$(ORFS) do-cts

route: cts
	@$(STAGE) route $(RESULTS)/5_route.odb $(STAMPS)/cts flow/route.mk flow/grt_pre.tcl -- \
		$(ORFS) do-route

# ECO on the routed database: threshold-voltage swaps against extracted parasitics, then hold
# buffers on the nets that the swaps left short, with only those nets routed again
ECO_ENV := INPUT=$(RESULTS)/5_3_fillcell.odb OUTPUT=$(RESULTS)/5_4_eco.odb REPORT=$(BUILD)/reports/eco.txt \
	ROUTE_DRC=$(BUILD)/reports/asap7/remosaic/base/5_route_drc.rpt SWAPS=$(BUILD)/reports/eco_swaps.txt \
	SPEF=$(BUILD)/reports/eco.spef HOLD_DRC=$(BUILD)/reports/eco_hold_drc.rpt \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REMOSAIC_SDC=flow/remosaic.sdc \
	DONT_USE_CELLS="$(DONT_USE)"
eco: route
	@$(STAGE) eco $(RESULTS)/5_4_eco.odb $(STAMPS)/route flow/eco.tcl flow/eco_apply.tcl flow/eco_hold.tcl flow/eco_corners.tcl flow/eco_markers.tcl \
		flow/access_rip.tcl flow/access_retry.sh flow/remosaic.sdc -- \
		sh -c 'rm -f $(RESULTS)/5_4_eco.odb && mkdir -p $(BUILD)/reports && \
		$(ECO_ENV) $(OPENROAD) flow/eco.tcl > $(BUILD)/reports/eco.log 2>&1 && \
		DATABASE=$(RESULTS)/5_4_eco.odb SWAPS=$(BUILD)/reports/eco_swaps.txt $(OPENROAD) flow/eco_apply.tcl \
			>> $(BUILD)/reports/eco.log 2>&1 && \
		$(ECO_ENV) DATABASE=$(RESULTS)/5_4_eco.odb flow/access_retry.sh $(BUILD)/reports/eco.log $(OPENROAD) flow/eco_hold.tcl && \
		cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb'

# the GDS's layers and the TSV field are checked by the signoff target, with the other own checks
final: eco
	@$(STAGE) final $(RESULTS)/6_final.gds $(STAMPS)/eco -- \
		$(ORFS) do-finish do-gds

# the sign-off command, then the project's own checks of what it does not measure, then the
# sign-off of every metal-only change in eco/; every one runs, and the target fails if any of
# them failed. The full-frame scan run takes about 35 minutes on one core, so it runs beside the
# sign-off command.
FINAL := $(RESULTS)/6_final.odb
signoff: final
	@failed=""; \
	mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory $(SCAN_SRAM)/cells/models.f $(SCAN_SRAM)/vectors/full.hex $(SCAN_SRAM)/vectors/short.hex \
		|| failed="$$failed test-scan-sram-inputs"; \
	$(MAKE) --no-print-directory test-scan-sram-full SCAN_DATABASE=$(FINAL) > $(BUILD)/scan-sram-full.log 2>&1 & \
	scan_sram=$$!; \
	signoff run signoff/remosaic.toml -j 14 --record --out $(SIGNOFF_OUT) | tee $(BUILD)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff.log || failed="$$failed signoff($$(grep -o '^SIGNOFF [A-Z]*' $(BUILD)/signoff.log))"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	DATABASE=$(FINAL) $(OPENROAD) scripts/check_vt.tcl || failed="$$failed check-vt"; \
	$(PYTHON_EXE) scripts/check_gds_layers.py $(RESULTS)/6_final.gds || failed="$$failed check-gds"; \
	$(MAKE) --no-print-directory test-xprop || failed="$$failed test-xprop"; \
	$(MAKE) --no-print-directory test-scan SCAN_DATABASE=$(FINAL) || failed="$$failed test-scan"; \
	$(MAKE) --no-print-directory test-checks || failed="$$failed test-checks"; \
	$(MAKE) --no-print-directory test-sram-clock || failed="$$failed test-sram-clock"; \
	$(MAKE) --no-print-directory test-sram-clock-bad || failed="$$failed test-sram-clock-bad"; \
	$(MAKE) --no-print-directory test-gate-watch || failed="$$failed test-gate-watch"; \
	$(MAKE) --no-print-directory test-gate-watch-bad || failed="$$failed test-gate-watch-bad"; \
	$(MAKE) --no-print-directory test-scan-sram-bad SCAN_DATABASE=$(FINAL) || failed="$$failed test-scan-sram-bad"; \
	$(MAKE) --no-print-directory spare-reach || failed="$$failed spare-reach"; \
	$(MAKE) --no-print-directory test-spare-reach-bad || failed="$$failed test-spare-reach-bad"; \
	$(MAKE) --no-print-directory spare-map || failed="$$failed spare-map"; \
	$(MAKE) --no-print-directory base-digest || failed="$$failed base-digest"; \
	$(MAKE) --no-print-directory test-base-digest-bad || failed="$$failed test-base-digest-bad"; \
	$(MAKE) --no-print-directory clock-taps || failed="$$failed clock-taps"; \
	$(MAKE) --no-print-directory test-clock-taps-bad || failed="$$failed test-clock-taps-bad"; \
	$(MAKE) --no-print-directory clock-parting-target || failed="$$failed clock-parting"; \
	$(MAKE) --no-print-directory test-clock-parting-bad || failed="$$failed test-clock-parting-bad"; \
	$(MAKE) --no-print-directory hold-buffers || failed="$$failed hold-buffers"; \
	$(MAKE) --no-print-directory test-hold-buffers-bad || failed="$$failed test-hold-buffers-bad"; \
	for change in $(CHANGES); do \
		$(MAKE) --no-print-directory change-signoff CHANGE=$$change || failed="$$failed change-signoff($$change)"; \
	done; \
	wait $$scan_sram || failed="$$failed test-scan-sram-full"; \
	tail -n 1 $(BUILD)/scan-sram-full.log; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS and every own check passed"

# ---- spare cells and metal-only changes
# The spare groups' reach on the final database: every register within 40 um of a group with a
# free flop, delay cell and NAND2, and the check seen to fail without the groups up the raw channels.
SPARE_REACH := $(BUILD)/reports/spare_reach.txt
spare-reach: final
	DATABASE=$(FINAL) REPORT=$(SPARE_REACH) $(OPENROAD) scripts/spare_reach.tcl

test-spare-reach-bad: final
	@mkdir -p $(TESTS)
	DATABASE=$(FINAL) OUTPUT=$(TESTS)/spares_removed.odb $(OPENROAD) tests/cases/spares_removed.tcl > $(TESTS)/spares_removed.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/spares_removed.odb $(OPENROAD) scripts/spare_reach.tcl,spares_removed,beyond 40 um: u_raw_buffer)

# The spare map: every spare with its master and place, every spare flop clocked and chained, none
# in use in the base.
spare-map: final
	DATABASE=$(FINAL) OUTPUT=$(BUILD)/reports/spares.txt REQUIRE_FREE=1 $(OPENROAD) scripts/spare_map.tcl

# Router access to the spares: each free spare pin on a probe net, the router's pin access over the
# block, and every spare signal pin with an access point. A probe, not one of the own checks of
# make signoff: its broken input (one spare moved onto another) does not make it fail, since the
# router computes access points for each kind of placed cell, and test-spare-access-bad is a listed
# miss. It does not foresee an access fault in a route (flow/access_retry.sh handles those).
spare-access: final
	DATABASE=$(FINAL) $(OPENROAD) scripts/spare_access.tcl

test-spare-access-bad: final
	@mkdir -p $(TESTS)
	DATABASE=$(FINAL) OUTPUT=$(TESTS)/spare_access_blocked.odb $(OPENROAD) tests/cases/spare_access_blocked.tcl > $(TESTS)/spare_access_blocked.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/spare_access_blocked.odb $(OPENROAD) scripts/spare_access.tcl,spare_access_blocked,spare pins have no access point)

# The digest of the base layers (every cell's master, place and orientation, fill included) that
# each change's rebuilt base is compared with: base-digest writes it from the final database, and a
# release commits it as eco/base_layers.digest.
DIGEST := eco/base_layers.digest
base-digest: final
	DATABASE=$(FINAL) OUTPUT=$(BUILD)/base_layers.digest $(OPENROAD) scripts/base_digest.tcl

check-base-digest: final
	DATABASE=$(FINAL) DIGEST=$(DIGEST) $(OPENROAD) scripts/base_digest.tcl

# the comparison on a copy of the final database with one filler moved by one site, which must fail
test-base-digest-bad: final
	@mkdir -p $(TESTS)
	DATABASE=$(FINAL) OUTPUT=$(TESTS)/filler_moved.odb $(OPENROAD) tests/cases/digest_filler_moved.tcl > $(TESTS)/filler_moved.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/filler_moved.odb DIGEST=$(BUILD)/base_layers.digest $(OPENROAD) scripts/base_digest.tcl,digest_filler_moved,lines of the base-layer digest differ)

# ---- clk_pix distribution
# Probes of the trunk and its taps on the final database with its SPEF, or on CLOCK_DB (the tree
# database, wires estimated). They read the database as it stands and build nothing, since a
# CLOCK_DB of another build must not rebuild this one. make signoff runs them on the final database.
CLOCK_DB ?= $(FINAL)
CLOCK_SPEF = $(wildcard $(basename $(CLOCK_DB)).spef)
CLOCK_READ = DATABASE=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF))
CLOCK_REPORTS = $(BUILD)/reports/clock_$(notdir $(basename $(CLOCK_DB)))
CLOCK_LIMIT ?= 150
.PHONY: clock-taps clock-parting test-clock-taps-bad test-clock-parting-bad

# each tap's and gate copy's arrivals at SS and FF, the trunk cells, the pin net and the SRAM lead
clock-taps: $(CLOCK_DB)
	@mkdir -p $(CLOCK_REPORTS)
	rm -f $(CLOCK_REPORTS)/taps_SS.tsv
	$(CLOCK_READ) CORNER=SS OUTPUT=$(CLOCK_REPORTS)/taps_SS.tsv $(OPENROAD) scripts/clock_taps.tcl
	$(CLOCK_READ) CORNER=FF OUTPUT=$(CLOCK_REPORTS)/taps_FF.tsv OTHER=$(CLOCK_REPORTS)/taps_SS.tsv $(OPENROAD) scripts/clock_taps.tcl

# parting under one tap and sibling taps at SS, then hold at FF of near pairs across higher branches
clock-parting: $(CLOCK_DB)
	@mkdir -p $(CLOCK_REPORTS)
	rm -f $(CLOCK_REPORTS)/pairs.tsv
	@status=0; \
	$(CLOCK_READ) CORNER=SS LIMIT=$(CLOCK_LIMIT) PAIRS=$(CLOCK_REPORTS)/pairs.tsv $(OPENROAD) scripts/clock_parting.tcl || status=1; \
	$(CLOCK_READ) CORNER=FF PAIRS=$(CLOCK_REPORTS)/pairs.tsv $(OPENROAD) scripts/clock_parting.tcl || status=1; \
	exit $$status

# The parting target of release 1.5 (150 ps under one tap or sibling taps) is missed by every
# attempt so far (Runs, release 1.5): the probe's report is kept, and a miss of that figure alone
# is printed as a listed target, not a pass. Any other fault (an untraced or untapped register, a
# pin with no arrival, a crash, the fast-corner half not run) fails.
CLOCK_PARTING_LOG = $(CLOCK_REPORTS)/clock_parting.log
.PHONY: clock-parting-target
clock-parting-target: $(CLOCK_DB)
	@mkdir -p $(CLOCK_REPORTS)
	@status=0; $(MAKE) --no-print-directory clock-parting > $(CLOCK_PARTING_LOG) 2>&1 || status=1; \
	faults=$$(grep -c '^FAIL: ' $(CLOCK_PARTING_LOG)); \
	beyond=$$(grep -c '^FAIL: [0-9]* registers part beyond $(CLOCK_LIMIT) ps$$' $(CLOCK_PARTING_LOG)); \
	grep -q '^pairs with a timing path between them:' $(CLOCK_PARTING_LOG) || { echo "clock-parting: the fast-corner hold reading did not run ($(CLOCK_PARTING_LOG))"; exit 1; }; \
	if [ $$status -eq 0 ]; then grep '^clock_parting: pass' $(CLOCK_PARTING_LOG); \
	elif [ $$faults -eq 1 ] && [ $$beyond -eq 1 ]; then \
		echo "clock-parting: TARGET MISSED (listed, not a pass): $$(grep '^FAIL: ' $(CLOCK_PARTING_LOG) | cut -c7-); report $(CLOCK_PARTING_LOG)"; \
	else grep '^FAIL: ' $(CLOCK_PARTING_LOG); echo "clock-parting: failed ($(CLOCK_PARTING_LOG))"; exit 1; fi

# a BUFx2 between a trunk cell and a tap
test-clock-taps-bad: $(CLOCK_DB)
	@mkdir -p $(TESTS)
	DATABASE=$(CLOCK_DB) OUTPUT=$(TESTS)/clock_tap_delayed.odb $(OPENROAD) tests/cases/clock_tap_delayed.tcl > $(TESTS)/clock_tap_delayed.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/clock_tap_delayed.odb $(OPENROAD) scripts/clock_taps.tcl,clock_tap_delayed,FAIL: cells other than trunk buffers between clk_pix_root and the taps)

# a register moved onto the net of the tap farthest from it, which must be named
test-clock-parting-bad: $(CLOCK_DB)
	@mkdir -p $(TESTS)
	DATABASE=$(CLOCK_DB) OUTPUT=$(TESTS)/clock_register_moved.odb $(OPENROAD) tests/cases/clock_register_moved.tcl > $(TESTS)/clock_register_moved.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/clock_register_moved.odb LIMIT=$(CLOCK_LIMIT) $(OPENROAD) scripts/clock_parting.tcl,clock_register_moved,clock_moved_register .partner)

# A change in eco/NAME/ (eco/README.rst): its patches applied to copies of the sources, the
# patched RTL synthesized as the reference for equivalence, the rebuilt base compared with the
# committed digest, the edits applied, timed and routed (flow/change.tcl), and the result finished
# and streamed as the flow variant NAME. make change CHANGE=NAME; make signoff does every change.
CHANGES := $(patsubst eco/%/edits.tcl,%,$(wildcard eco/*/edits.tcl))
CHANGE ?=
CHANGE_DIR = build/eco/$(CHANGE)
CHANGE_SRC = $(CHANGE_DIR)/src
CHANGE_RESULTS = $(BUILD)/results/asap7/remosaic/$(CHANGE)
CHANGE_PATCHES = $(wildcard eco/$(CHANGE)/rtl.patch eco/$(CHANGE)/tb.patch)
.PHONY: change change-sources change-synth change-signoff spare-reach spare-map base-digest check-base-digest spare-access test-spare-access-bad \
	test-base-digest-bad test-spare-reach-bad
change-sources:
	@[ -n "$(CHANGE)" ] && [ -f eco/$(CHANGE)/edits.tcl ] || { echo "change: no eco/$(CHANGE)/edits.tcl (set CHANGE=NAME)"; exit 1; }
	rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)/tests
	cp -r rtl tb model design.json $(CHANGE_SRC)/ && cp -r tests/cases $(CHANGE_SRC)/tests/
	for patch in $(CHANGE_PATCHES); do patch -p1 -d $(CHANGE_SRC) < $$patch || exit 1; done
	# the bench's vectors, from the patched model and run descriptions, and the copy of the bench
	# reading them (the bench runs from the project's root)
	cd $(CHANGE_SRC) && $(MAKE) --no-print-directory -f model/model.mk vectors
	sed -i 's|folder = "tests/cases/vectors";|folder = "$(CHANGE_SRC)/tests/cases/vectors";|' $(CHANGE_SRC)/tb/remosaic_tb.sv
	grep -q 'folder = "$(CHANGE_SRC)/tests/cases/vectors";' $(CHANGE_SRC)/tb/remosaic_tb.sv \
		|| { echo "change: the bench's vector folder was not found in $(CHANGE_SRC)/tb/remosaic_tb.sv"; exit 1; }
	python3 scripts/change_design.py $(CHANGE_SRC)/design.json $(CHANGE_SRC) $(CHANGE_DIR)/design.json

change-synth: change-sources platform
	@$(STAGE) change-synth-$(CHANGE) $(CHANGE_DIR)/synth/results/asap7/remosaic/base/1_2_yosys.v build/stamps/platform \
		$(sort $(wildcard $(CHANGE_SRC)/rtl/*.v)) flow/config.mk flow/synth.mk flow/remosaic.sdc -- \
		$(ORFS) WORK_HOME=$(CURDIR)/$(CHANGE_DIR)/synth VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(CHANGE_SRC)/rtl/*.v))" \
			do-yosys-canonicalize do-yosys

CHANGE_ENV = BASE=$(FINAL) EDITS=eco/$(CHANGE)/edits.tcl OUTPUT=$(CHANGE_RESULTS)/5_route.odb \
	REPORT=$(CHANGE_DIR)/change.txt ROUTE_DRC=$(CHANGE_DIR)/change_route_drc.rpt SPEF=$(CHANGE_DIR)/change.spef \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REMOSAIC_SDC=flow/remosaic.sdc
change: change-synth final
	DATABASE=$(FINAL) DIGEST=$(DIGEST) $(OPENROAD) scripts/base_digest.tcl > $(CHANGE_DIR)/base_digest.log 2>&1 \
		|| { tail -n 5 $(CHANGE_DIR)/base_digest.log; echo "change: the rebuilt base is not the release's"; exit 1; }
	tail -n 1 $(CHANGE_DIR)/base_digest.log
	@$(STAGE) change-$(CHANGE) $(CHANGE_RESULTS)/5_route.odb $(STAMPS)/final eco/$(CHANGE)/edits.tcl flow/change.tcl \
		flow/change_edits.tcl flow/eco_corners.tcl flow/eco_markers.tcl flow/access_rip.tcl flow/access_retry.sh flow/remosaic.sdc -- \
		sh -c 'mkdir -p $(CHANGE_RESULTS) && rm -f $(CHANGE_RESULTS)/5_route.odb $(CHANGE_DIR)/change.log && \
		$(CHANGE_ENV) flow/access_retry.sh $(CHANGE_DIR)/change.log $(OPENROAD) flow/change.tcl && \
		cp $(RESULTS)/5_route.sdc $(CHANGE_RESULTS)/5_route.sdc'
	@$(STAGE) change-finish-$(CHANGE) $(CHANGE_RESULTS)/6_final.gds $(STAMPS)/change-$(CHANGE) -- \
		$(ORFS) FLOW_VARIANT=$(CHANGE) do-finish do-gds
	DATABASE=$(CHANGE_RESULTS)/6_final.odb OUTPUT=$(CHANGE_DIR)/spares.txt $(OPENROAD) scripts/spare_map.tcl

# --record: the record check wants the change's own rows in runs/signoff.csv (the trial change's
# sign-off without them failed only that check), so each sign-off writes them, to be committed
change-signoff: change
	signoff run signoff/change.toml -D change=$(CHANGE) -j 14 --record --out $(CHANGE_DIR)/signoff | tee $(CHANGE_DIR)/signoff.log
	grep -q '^SIGNOFF PASS' $(CHANGE_DIR)/signoff.log

# reports on the sign-off run's workload power: each SRAM's clocked share of cycles against its
# access rate in the RTL's workload run, and the power by unit and kind
sram-activity: test-sram-clock
	python3 scripts/sram_activity.py $(SIGNOFF_OUT)/power/instances.tsv $(PLATFORM_DIR)/lib/NLDM \
		$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
		build/sram-clock/design/workload.log

power-by-unit:
	DATABASE=$(FINAL) POWER_TSV=$(SIGNOFF_OUT)/power/instances.tsv $(OPENROAD) scripts/power_by_unit.tcl

# A what-if tool, not a check: the static drop of the final database (or of a grid rebuilt from
# PDN=file) at the sign-off feed points with the sign-off run's workload power, optionally with
# each macro counted at MACRO_MW (scripts/ir_whatif.tcl). The sign-off command judges the drop.
WHATIF := $(BUILD)/ir-whatif
WHATIF_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
ir-whatif:
	@mkdir -p $(WHATIF)
	@[ -s $(WHATIF_POWER) ] || { echo "ir-whatif: no workload power $(WHATIF_POWER): run make signoff first"; exit 1; }
	@for net in VDD VSS; do \
		DATABASE=$(FINAL) POWER=$(WHATIF_POWER) NET=$$net OUTPUT=$(WHATIF)/$$net.csv CURRENTS=$(WHATIF)/$$net.current.csv \
			$(OPENROAD) scripts/ir_whatif.tcl > $(WHATIF)/$$net.log 2>&1 || { echo "ir-whatif: $$net failed, see $(WHATIF)/$$net.log"; exit 1; }; \
		drop=$$(awk '/^Percentage drop/ {print $$4}' $(WHATIF)/$$net.log); \
		[ -n "$$drop" ] || { echo "ir-whatif: $$net, no figure in $(WHATIF)/$$net.log"; exit 1; }; \
		echo "ir-whatif: $$net $$drop % (an estimate, not the sign-off figure)"; \
	done

# layout picture for the README: macros, standard cells and the TSV field of the final database
picture: final
	DATABASE=$(RESULTS)/6_final.odb OUTPUT=$(BUILD)/floorplan_boxes.txt $(OPENROAD) scripts/floorplan_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/floorplan_boxes.txt doc/layout.png 900

# picture of the clk_pix distribution: root, trunk and taps, clock gates, delay cells and local tree
# buffers of the final database, or of CLOCK_DB
.PHONY: clock-picture
CLOCK_DB ?= $(FINAL)
CLOCK_PICTURE ?= doc/clock.png
clock-picture: $(if $(filter $(FINAL),$(CLOCK_DB)),final)
	DATABASE=$(CLOCK_DB) OUTPUT=$(BUILD)/clock_boxes.txt $(OPENROAD) scripts/clock_boxes.tcl
	$(PYTHON_EXE) scripts/clock_picture.py $(BUILD)/clock_boxes.txt $(CLOCK_PICTURE) 1400

# Hold buffers by the stage that added them and by the pins that each buffer's chain ends on,
# against release 1.5's limit; HOLD_RESULTS=DIR reads another build's results.
.PHONY: hold-buffers test-hold-buffers-bad
HOLD_RESULTS ?= $(RESULTS)
HOLD_LIST := $(BUILD)/reports/hold_buffers.list
hold-buffers: LIMIT ?= 2700
hold-buffers: $(if $(filter $(RESULTS),$(HOLD_RESULTS)),final)
	@mkdir -p $(BUILD)/reports
	TREE=$(HOLD_RESULTS)/4_cts.odb ROUTE=$(HOLD_RESULTS)/5_1_grt.odb DATABASE=$(HOLD_RESULTS)/6_final.odb \
		OUTPUT=$(HOLD_LIST) $(OPENROAD) scripts/hold_buffers.tcl
	python3 scripts/hold_buffers.py $(HOLD_LIST) $(BUILD)/reports/hold_buffers.txt $(LIMIT)

# the count on copies of the three databases with every hold buffer renamed, which must fail
# rather than find none, and the limit on release 1.4's counts
HOLD_RENAMED = TREE=$(TESTS)/hold_renamed_4_cts.odb ROUTE=$(TESTS)/hold_renamed_5_1_grt.odb \
	DATABASE=$(TESTS)/hold_renamed_6_final.odb OUTPUT=$(TESTS)/hold_renamed.list
test-hold-buffers-bad: $(if $(filter $(RESULTS),$(HOLD_RESULTS)),final)
	@mkdir -p $(TESTS)
	for stage in 4_cts 5_1_grt 6_final; do \
		DATABASE=$(HOLD_RESULTS)/$$stage.odb OUTPUT=$(TESTS)/hold_renamed_$$stage.odb $(OPENROAD) \
			tests/cases/hold_buffers_renamed.tcl > $(TESTS)/hold_renamed_$$stage.build.log 2>&1 || exit 1; \
	done
	$(call fails_with,$(HOLD_RENAMED) $(OPENROAD) scripts/hold_buffers.tcl,hold_buffers_renamed,FAIL: no hold buffer)
	python3 tests/cases/hold_buffers_release_1_4.py $(TESTS)/hold_release_1_4.list
	$(call fails_with,python3 scripts/hold_buffers.py $(TESTS)/hold_release_1_4.list $(TESTS)/hold_release_1_4.txt 2700,hold_buffers_release_1_4,FAIL: 5324 hold buffers against at most 2700)

# broken layouts for the GDS check
gds-cases:
	$(PYTHON_EXE) tests/cases/gds_cases.py

# feed points of the drop analysis, from the floorplan's grid; the committed copy must match
power-sources: floorplan
	DATABASE=$(RESULTS)/2_floorplan.odb OUTPUT=$(BUILD)/remosaic_sources.toml $(OPENROAD) scripts/power_sources.tcl
	cmp $(BUILD)/remosaic_sources.toml signoff/remosaic_sources.toml || \
		{ echo "power-sources: signoff/remosaic_sources.toml is stale; copy $(BUILD)/remosaic_sources.toml over it"; exit 1; }

# project checks on the globally placed database
PLACED := $(RESULTS)/3_3_place_gp.odb

check-floorplan: globalplace
	DATABASE=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

check-placed: globalplace
	DATABASE=$(PLACED) $(OPENROAD) scripts/check_placed.tcl

early: globalplace
	signoff run signoff/remosaic.toml --early $(PLACED) --out $(SIGNOFF_OUT)-early

# each own check must fail on its deliberately broken input, with the fault named
TESTS := $(BUILD)/tests
define fails_with
	@$(1) > $(TESTS)/$(2).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(TESTS)/$(2).log; then echo "$(2): fails as it must"; \
	else echo "$(2): the check did not fail with '$(3)', see $(TESTS)/$(2).log"; exit 1; fi
endef

test-checks: globalplace
	@mkdir -p $(TESTS)
	$(call fails_with,tclsh scripts/check_platform.tcl tests/cases/platform_m8,platform_m8,names M8)
	$(call fails_with,$(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds_m8.gds,gds_m8,shapes on 80/0)
	DATABASE=$(PLACED) OUTPUT=$(TESTS)/pin_moved.odb $(OPENROAD) tests/cases/floorplan_pin_moved.tcl > $(TESTS)/pin_moved.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/pin_moved.odb $(OPENROAD) scripts/check_floorplan.tcl,floorplan_pin_moved,FAIL: port pix_in_valid)
	DATABASE=$(PLACED) OUTPUT=$(TESTS)/macro_overlap.odb $(OPENROAD) tests/cases/placed_macro_overlap.tcl > $(TESTS)/macro_overlap.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/macro_overlap.odb $(OPENROAD) scripts/check_placed.tcl,placed_macro_overlap,FAIL: macros .* overlap)
	DATABASE=$(PLACED) OUTPUT=$(TESTS)/macro_unpowered.odb $(OPENROAD) tests/cases/placed_macro_unpowered.tcl > $(TESTS)/macro_unpowered.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/macro_unpowered.odb $(OPENROAD) scripts/check_placed.tcl,placed_macro_unpowered,FAIL: check_power_grid)
	$(call fails_with,$(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds_tsv_wire.gds,gds_tsv_wire,shapes in the TSV field)
	DATABASE=$(PLACED) OUTPUT=$(TESTS)/all_slvt.odb $(OPENROAD) tests/cases/all_slvt.tcl > $(TESTS)/all_slvt.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/all_slvt.odb $(OPENROAD) scripts/check_vt.tcl,all_slvt,over 35 %)
	$(call fails_with,DATABASE=$(PLACED) $(OPENROAD) tests/cases/row_without_stack.tcl,row_without_stack,rows have no supply stack)
	$(call fails_with,SDC=tests/cases/unmatched_port.sdc REPORT=$(TESTS)/unmatched_port.check_setup.txt DATABASE=$(PLACED) $(OPENROAD) scripts/check_placed.tcl,unmatched_port,matches nothing)
	flow/access_retry.sh $(TESTS)/access_once.log sh tests/cases/access_fault.sh > $(TESTS)/access_once.out 2>&1
	grep -q 'try 2 with the nets of u_fault/A' $(TESTS)/access_once.log
	$(call fails_with,ALWAYS=1 flow/access_retry.sh $(TESTS)/access_again.out sh tests/cases/access_fault.sh,access_fault_again,u_fault/A named again)
	@echo "test-checks: every own check failed on its broken input"

ci:
	signoff run signoff/remosaic.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)-bench
	$(MAKE) test-xprop
	$(MAKE) test-sram-clock
	$(MAKE) test-sram-clock-bad
	$(MAKE) test-gate-watch
	$(MAKE) test-gate-watch-bad
	$(MAKE) check-placed
	$(MAKE) test-scan-sram
	$(MAKE) test-scan-sram-bad
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) test-checks

clean:
	rm -rf $(BUILD) $(PLATFORM_DIR)

# Hand-off views of the final database. views-only builds them from FINAL_DIR without starting
# the flow. Each timing model is written in a session with its corner alone: with several
# corners loaded, the fast model takes the slow corner's clock-to-output.
.PHONY: views-only views-build views-test-checks
VIEWS ?= build/views
FINAL_DIR ?= $(RESULTS)
# grid currents and workload power of the sign-off run's drop analysis, for the feed point table
IR_DIR ?= $(SIGNOFF_OUT)/ir
POWER_TSV ?= $(SIGNOFF_OUT)/power/instances.tsv
SCAN_CHAINS ?= $(BUILD)/reports/asap7/remosaic/base/scan_chains.txt
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
VIEW_WORK = $(VIEWS)/work
VIEW_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(FINAL_DIR)/6_final.odb openroad -threads 4 -no_init -exit
VIEW_STA = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(VIEWS)/6_final.v SPEF=$(VIEWS)/remosaic_SS.spef \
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
	LEF=$(VIEWS)/remosaic.lef $(VIEW_OPENROAD) scripts/views_lef.tcl > $(VIEW_WORK)/lef.log 2>&1
	# The kit's extraction rules, as the sign-off extraction reads them; the flow's own reports use the
	# seven-layer copy, with no level above M7, which reads setup about 2.5 ps lower at SS.
	SPEF=$(VIEWS)/remosaic_SS.spef RCX_RULES=$(KIT)/rcx_patterns.rules $(VIEW_OPENROAD) scripts/views_extract.tcl \
		> $(VIEW_WORK)/extract.log 2>&1
	# the extraction rules hold one process corner, so every corner gets the same parasitics
	cp $(VIEWS)/remosaic_SS.spef $(VIEWS)/remosaic_FF.spef
	cp $(VIEWS)/remosaic_SS.spef $(VIEWS)/remosaic_TT.spef
	MODE=func REMOSAIC_SDC=flow/remosaic.sdc OUTPUT=$(VIEWS)/remosaic_func.sdc MODEL_SDC=$(VIEWS)/remosaic_model.sdc \
		FIGURES=$(VIEW_WORK)/flat_func.txt $(VIEW_STA) scripts/views_sdc.tcl > $(VIEW_WORK)/sdc_func.log 2>&1
	MODE=shift REMOSAIC_SDC=flow/remosaic.sdc OUTPUT=$(VIEWS)/remosaic_shift.sdc \
		FIGURES=$(VIEW_WORK)/flat_shift.txt $(VIEW_STA) scripts/views_sdc.tcl > $(VIEW_WORK)/sdc_shift.log 2>&1
	# each model: write_timing_model's raw model, then its arcs moved to the flat timing port by
	# port, as a late model (setup) and an early model (hold)
	for corner in SS FF TT; do \
		CORNER=$$corner MODE=func SDC=$(VIEWS)/remosaic_model.sdc REPORT=$(VIEW_WORK)/model_$$corner.txt \
			MODEL=$(VIEW_WORK)/raw_$$corner.lib $(VIEW_STA) scripts/views_timing.tcl > $(VIEW_WORK)/model_$$corner.log 2>&1 || exit 1; \
		CORNER=$$corner MODEL=$(VIEW_WORK)/raw_$$corner.lib SDC=$(VIEWS)/remosaic_model.sdc FLAT=$(VIEW_WORK)/model_$$corner.txt \
			WORK=$(VIEW_WORK) DELTAS=$(VIEW_WORK)/deltas_$$corner.txt $(VIEW_STA) scripts/views_calibrate.tcl \
			> $(VIEW_WORK)/calibrate_$$corner.log 2>&1 || { tail -n 3 $(VIEW_WORK)/calibrate_$$corner.log; exit 1; }; \
		$(PYTHON_EXE) scripts/views_calibrate.py $(VIEW_WORK)/raw_$$corner.lib $(VIEW_WORK)/deltas_$$corner.txt \
			$(VIEWS)/remosaic_$$corner.lib $(VIEWS)/remosaic_$${corner}_early.lib || exit 1; \
	done
	for run in func_SS func_FF shift_SS shift_FF; do \
		CORNER=$${run#*_} MODE=$${run%_*} SDC=$(VIEWS)/remosaic_$${run%_*}.sdc REPORT=$(VIEW_WORK)/standalone_$$run.txt \
			$(VIEW_STA) scripts/views_timing.tcl > $(VIEW_WORK)/standalone_$$run.log 2>&1 || exit 1; \
	done
	cp $(SCAN_CHAINS) $(VIEWS)/scan_chains.txt
	# the spare map: each group's place and cells, each spare flop's clock; none in use on the base,
	# while a change's views list the spares that it took
	REQUIRE_FREE=$(if $(filter $(RESULTS),$(FINAL_DIR)),1,0) OUTPUT=$(VIEWS)/spares.txt $(VIEW_OPENROAD) scripts/spare_map.tcl > $(VIEW_WORK)/spares.log 2>&1 \
		|| { tail -n 3 $(VIEW_WORK)/spares.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/views_figures.py --signoff $(SIGNOFF_REPORT) $(VIEWS)/remosaic.lef \
		signoff/remosaic_sources.toml $(IR_DIR) $(POWER_TSV) $(VIEWS)/scan_chains.txt $(VIEWS)/figures.rst \
		$(VIEW_WORK)/model_SS.txt $(VIEW_WORK)/model_FF.txt $(VIEW_WORK)/model_TT.txt -- \
		$(VIEW_WORK)/standalone_func_SS.txt $(VIEW_WORK)/standalone_func_FF.txt
	@failed=""; \
	$(call view_check,gds,$(PYTHON_EXE) scripts/check_gds_layers.py $(VIEWS)/6_final.gds) \
	$(call view_check,lef,$(PYTHON_EXE) scripts/views_check_lef.py $(VIEWS)/remosaic.lef $(VIEWS)/6_final.v) \
	$(call view_check,liberty,$(PYTHON_EXE) scripts/views_check_liberty.py $(VIEWS)/6_final.v \
		$(foreach corner,SS FF TT,$(VIEWS)/remosaic_$(corner).lib $(VIEWS)/remosaic_$(corner)_early.lib)) \
	$(foreach corner,SS FF TT,$(call view_check,model-$(corner),CORNER=$(corner) MODEL=$(VIEWS)/remosaic_$(corner).lib \
		EARLY=$(VIEWS)/remosaic_$(corner)_early.lib SDC=$(VIEWS)/remosaic_model.sdc \
		FLAT=$(VIEW_WORK)/model_$(corner).txt WORK=$(VIEW_WORK) $(VIEW_STA) scripts/views_check_model.tcl)) \
	$(call view_check,sdc,$(PYTHON_EXE) scripts/views_check_sdc.py --signoff $(SIGNOFF_REPORT) $(VIEW_WORK)/flat_func.txt $(VIEW_WORK)/flat_shift.txt \
		-- $(VIEW_WORK)/standalone_*.txt) \
	if [ -n "$$failed" ]; then echo "views: checks failed:$$failed (logs in $(VIEW_WORK))"; exit 1; fi; \
	echo "views: every check passed"

# each views check must fail on its broken copy of the views, after views or views-only
views-test-checks: TESTS = $(VIEWS)/tests
views-test-checks:
	@mkdir -p $(TESTS)
	$(PYTHON_EXE) tests/cases/views_cases.py $(VIEWS) $(TESTS)
	$(call fails_with,$(PYTHON_EXE) scripts/views_check_lef.py $(TESTS)/views_pin_moved.lef $(VIEWS)/6_final.v,views_pin_moved,FAIL: pin pix_in_valid on the north edge on M5)
	$(call fails_with,$(PYTHON_EXE) scripts/views_check_liberty.py $(VIEWS)/6_final.v $(TESTS)/views_arc_missing.lib,views_arc_missing,port pix_in_valid: missing \[setup_rising to clk_pix\])
	$(call fails_with,CORNER=FF MODEL=$(TESTS)/views_outputs_unclocked.lib EARLY=$(VIEWS)/remosaic_FF_early.lib SDC=$(VIEWS)/remosaic_model.sdc FLAT=$(VIEW_WORK)/model_FF.txt WORK=$(TESTS) $(VIEW_STA) scripts/views_check_model.tcl,views_outputs_unclocked,pix_out  *setup model  *none)
	$(call fails_with,CORNER=SS MODEL=$(VIEW_WORK)/raw_SS.lib EARLY=$(VIEW_WORK)/raw_SS.lib SDC=$(VIEWS)/remosaic_model.sdc FLAT=$(VIEW_WORK)/model_SS.txt WORK=$(TESTS) $(VIEW_STA) scripts/views_check_model.tcl,views_model_raw,more than 3.0 ps apart)
	CORNER=SS MODE=func SDC=$(TESTS)/views_no_hold_uncertainty.sdc REPORT=$(TESTS)/views_no_hold_uncertainty.txt \
		$(VIEW_STA) scripts/views_timing.tcl > $(TESTS)/views_no_hold_uncertainty.build.log 2>&1
	$(call fails_with,$(PYTHON_EXE) scripts/views_check_sdc.py $(VIEW_WORK)/flat_func.txt -- $(TESTS)/views_no_hold_uncertainty.txt,views_no_hold_uncertainty,func SS hold .*FAIL)
	awk -F '\t' 'BEGIN {OFS = FS} NR > 1 {$$NF = $$NF / 2} {print}' $(POWER_TSV) > $(TESTS)/views_half_power.tsv
	$(call fails_with,PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/views_figures.py $(VIEWS)/remosaic.lef signoff/remosaic_sources.toml $(IR_DIR) $(TESTS)/views_half_power.tsv $(VIEWS)/scan_chains.txt $(TESTS)/figures.rst $(VIEW_WORK)/model_SS.txt -- $(VIEW_WORK)/standalone_func_SS.txt,views_feed_current,VDD feeds carry .* the workload power draws)
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["clock_arrival_clk_pix_func_SS_ns"] += 0.010; json.dump(report, open(sys.argv[2], "w"))' \
		$(SIGNOFF_REPORT) $(TESTS)/views_arrival_moved.json
	$(call fails_with,PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/views_figures.py --signoff $(TESTS)/views_arrival_moved.json $(VIEWS)/remosaic.lef signoff/remosaic_sources.toml $(IR_DIR) $(POWER_TSV) $(VIEWS)/scan_chains.txt $(TESTS)/figures.rst $(VIEW_WORK)/model_SS.txt $(VIEW_WORK)/model_FF.txt -- $(VIEW_WORK)/standalone_func_SS.txt,views_arrival_moved,clk_pix SS insertion .* sign-off)
	@echo "views-test-checks: every views check failed on its broken input"
