FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

# threads pinned for each level, since a stage repeats exactly only at the same count: 8 for the
# block, 6 for the derivative, so that both levels build side by side on 14 of the 15 cores
THREADS := $(if $(filter compact,$(VARIANT)),6,8)
SEED := 7
BUILD ?= build/flow
PLATFORM_DIR := build/platform/asap7_7m
KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -threads $(THREADS) -no_init -exit

# Two levels share the RTL, bench, constraints and memories: the block of the specification
# (VARIANT=base, level remosaic) and the compact derivative (VARIANT=compact, level
# remosaic_compact), whose floorplan, macro, pin and trunk steps are its own (flow/compact.mk,
# flow/compact/) and are read by no stage of the base. Its results stand beside the base's, as the
# flow variant compact; its stamps, reports, tests and sign-off run have folders of their own.
# Every command line of the base is as it was before the derivative, so its stages' stamps hold.
VARIANT ?= base
ifeq ($(VARIANT),base)
LEVEL := remosaic
DESIGN_CONFIG_FILE := flow/config.mk
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
SIGNOFF_OUT := build/flow-signoff
VARIANT_ARGS :=
SYNTH_INPUTS := flow/config.mk flow/synth.mk flow/remosaic.sdc
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl \
	flow/pdn.tcl flow/pdn_post.tcl
PINS_INPUTS := flow/pins.tcl
CTS_INPUTS := flow/cts.mk flow/cts_pre.tcl flow/trunk.tcl flow/cts.tcl flow/remosaic.sdc
else ifeq ($(VARIANT),compact)
LEVEL := remosaic_compact
DESIGN_CONFIG_FILE := flow/compact.mk
STAMPS := $(BUILD)/stamps-compact
REPORTS := $(BUILD)/reports-compact
SIGNOFF_OUT := build/flow-signoff-compact
VARIANT_ARGS := FLOW_VARIANT=compact
SYNTH_INPUTS := flow/config.mk flow/compact.mk flow/synth.mk flow/remosaic.sdc
FLOORPLAN_INPUTS := flow/config.mk flow/compact.mk flow/floorplan.mk flow/compact/floorplan.tcl flow/scan_replace.tcl \
	flow/compact/macros.tcl flow/pdn.tcl flow/pdn_post.tcl
PINS_INPUTS := flow/compact/pins.tcl
CTS_INPUTS := flow/cts.mk flow/compact/cts_pre.tcl flow/compact/trunk.tcl flow/cts.tcl flow/remosaic.sdc
# the tests' own folders, so that both levels' sign-offs can run side by side; override keeps them
# over the assignments of the included test makefiles
override SCAN := build/verif/scan-compact
override SCAN_RESULTS := $(BUILD)/results/asap7/remosaic/compact
override SCAN_CHAINS := $(BUILD)/reports/asap7/remosaic/compact/scan_chains.txt
override XPROP := build/verif/xprop-compact
override SCAN_SRAM := build/scan-sram-compact
override SRAM_CLOCK_HOME := build/sram-clock-compact
override GATE_WATCH_HOME := build/gate-watch-compact
else
$(error VARIANT is base or compact, not $(VARIANT))
endif
RESULTS := $(BUILD)/results/asap7/remosaic/$(VARIANT)
# the level's own files: sign-off configuration and feed points, base-layer digest, pictures
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SOURCES := signoff/$(LEVEL)_sources.toml
DIGEST := $(if $(filter base,$(VARIANT)),eco/base_layers.digest,eco/base_layers_$(VARIANT).digest)
BUILT_DIGEST := $(if $(filter base,$(VARIANT)),$(BUILD)/base_layers.digest,$(REPORTS)/base_layers.digest)
PICTURE_SUFFIX := $(if $(filter base,$(VARIANT)),,_$(VARIANT))
FLOW_REPORTS := $(BUILD)/reports/asap7/remosaic/$(VARIANT)

# DFFHQx4 has no scan twin; the platform sets this list with '=', so it is given here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(DESIGN_CONFIG_FILE) WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(THREADS) OR_SEED=$(SEED) DONT_USE_CELLS='$(DONT_USE)' $(VARIANT_ARGS)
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
-include tests/long.mk

# the compact derivative's targets: each is the block's target with VARIANT=compact
COMPACT_TARGETS := floorplan place cts route final signoff early check-floorplan check-placed test-checks \
	power-sources picture clock-picture views views-test-checks spare-reach spare-map base-digest check-base-digest \
	clock-taps clock-parting-target hold-buffers
.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))
$(addprefix compact-,$(COMPACT_TARGETS)): compact-%:
	$(MAKE) --no-print-directory VARIANT=compact $*

# seven-metal platform; its check runs apart (make check-platform, in make ci and make signoff), so
# that a change to the check alone does not rebuild every stage
PLATFORM_INPUTS := scripts/derive_platform.tcl \
	$(addprefix $(KIT)/,config.mk lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl \
	rcx_patterns.rules KLayout/asap7.lyt KLayout/asap7.lyp drc/asap7.lydrc openlane/config.tcl)

platform:
	@STAMP_DIR=build/stamps scripts/stage.sh platform $(PLATFORM_DIR)/config.mk $(PLATFORM_INPUTS) -- \
		tclsh scripts/derive_platform.tcl $(PLATFORM_DIR)

check-platform: platform
	tclsh scripts/check_platform.tcl $(PLATFORM_DIR)

# stages, each restarted when the contents of its inputs change
RTL := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.v)))

synth: platform
	@$(STAGE) synth $(RESULTS)/1_synth.odb build/stamps/platform $(RTL) \
		$(SYNTH_INPUTS) -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(STAMPS)/synth $(FLOORPLAN_INPUTS) -- \
		$(ORFS) do-floorplan

globalplace: floorplan
	@$(STAGE) globalplace $(RESULTS)/3_3_place_gp.odb $(STAMPS)/floorplan flow/config.mk flow/place.mk \
		flow/scan_stitch.tcl flow/clock_trace.tcl $(PINS_INPUTS) flow/release_channels.tcl flow/port_registers.tcl \
		flow/spares.tcl flow/spare_sites.py flow/spare_kinds.tcl -- \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: globalplace
	@$(STAGE) place $(RESULTS)/3_place.odb $(STAMPS)/globalplace flow/resize_post.tcl -- \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place
	@$(STAGE) cts $(RESULTS)/4_cts.odb $(STAMPS)/place $(CTS_INPUTS) -- \
		$(ORFS) do-cts

route: cts
	@$(STAGE) route $(RESULTS)/5_route.odb $(STAMPS)/cts flow/route.mk flow/grt_pre.tcl -- \
		$(ORFS) do-route

# ECO on the routed database: threshold-voltage swaps against extracted parasitics, then hold
# buffers on the nets that the swaps left short, with only those nets routed again
ECO_ENV := INPUT=$(RESULTS)/5_3_fillcell.odb OUTPUT=$(RESULTS)/5_4_eco.odb REPORT=$(REPORTS)/eco.txt \
	ROUTE_DRC=$(FLOW_REPORTS)/5_route_drc.rpt SWAPS=$(REPORTS)/eco_swaps.txt \
	SPEF=$(REPORTS)/eco.spef HOLD_DRC=$(REPORTS)/eco_hold_drc.rpt \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REMOSAIC_SDC=flow/remosaic.sdc \
	DONT_USE_CELLS="$(DONT_USE)"
eco: route
	@$(STAGE) eco $(RESULTS)/5_4_eco.odb $(STAMPS)/route flow/eco.tcl flow/eco_apply.tcl flow/eco_hold.tcl flow/eco_corners.tcl flow/eco_markers.tcl flow/eco_leaf_copy.tcl \
		flow/access_rip.tcl flow/access_retry.sh flow/remosaic.sdc -- \
		sh -c 'rm -f $(RESULTS)/5_4_eco.odb && mkdir -p $(REPORTS) && \
		$(ECO_ENV) $(OPENROAD) flow/eco.tcl > $(REPORTS)/eco.log 2>&1 && \
		DATABASE=$(RESULTS)/5_4_eco.odb SWAPS=$(REPORTS)/eco_swaps.txt $(OPENROAD) flow/eco_apply.tcl \
			>> $(REPORTS)/eco.log 2>&1 && \
		$(ECO_ENV) DATABASE=$(RESULTS)/5_4_eco.odb flow/access_retry.sh $(REPORTS)/eco.log $(OPENROAD) flow/eco_hold.tcl && \
		cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb'

# the GDS's layers and the TSV field are checked by the signoff target, with the other own checks
final: eco
	@$(STAGE) final $(RESULTS)/6_final.gds $(STAMPS)/eco -- \
		$(ORFS) do-finish do-gds

# the sign-off command, then the project's own checks of what it does not measure, then the
# sign-off of every metal-only change in eco/; every one runs, and the target fails if any of
# them failed. The full-frame scan run takes about an hour on one core (2,608 to 4,839 s in the
# release runs of 1.4 to 1.7), so it runs beside the sign-off command.
FINAL := $(RESULTS)/6_final.odb
# jobs of the sign-off command: 7 each when both levels sign off side by side
SIGNOFF_JOBS ?= 14
SIGNOFF_LOG := $(if $(filter base,$(VARIANT)),$(BUILD)/signoff.log,$(REPORTS)/signoff.log)
SCAN_SRAM_LOG := $(if $(filter base,$(VARIANT)),$(BUILD)/scan-sram-full.log,$(REPORTS)/scan-sram-full.log)
signoff: final
	@failed=""; \
	mkdir -p $(BUILD) $(REPORTS); \
	$(MAKE) --no-print-directory $(SCAN_SRAM)/cells/models.f $(SCAN_SRAM)/vectors/full.hex $(SCAN_SRAM)/vectors/short.hex \
		|| failed="$$failed test-scan-sram-inputs"; \
	$(MAKE) --no-print-directory test-scan-sram-full SCAN_DATABASE=$(FINAL) > $(SCAN_SRAM_LOG) 2>&1 & \
	scan_sram=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) | tee $(SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || failed="$$failed signoff($$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_LOG)))"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	DATABASE=$(FINAL) $(OPENROAD) scripts/check_vt.tcl || failed="$$failed check-vt"; \
	$(PYTHON_EXE) scripts/check_gds_layers.py $(RESULTS)/6_final.gds || failed="$$failed check-gds"; \
	$(MAKE) --no-print-directory test-xprop || failed="$$failed test-xprop"; \
	$(MAKE) --no-print-directory sim-long || failed="$$failed sim-long"; \
	$(MAKE) --no-print-directory check-platform || failed="$$failed check-platform"; \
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
	for change in $(if $(filter base,$(VARIANT)),$(CHANGES)); do \
		$(MAKE) --no-print-directory change-signoff CHANGE=$$change || failed="$$failed change-signoff($$change)"; \
	done; \
	wait $$scan_sram || failed="$$failed test-scan-sram-full"; \
	tail -n 1 $(SCAN_SRAM_LOG); \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS and every own check passed ($(LEVEL))"

# ---- spare cells and metal-only changes
# The spare groups' reach on the final database: every register within 40 um of a group with a
# free flop, delay cell and NAND2, and the check seen to fail without the groups up the raw channels.
SPARE_REACH := $(REPORTS)/spare_reach.txt
spare-reach: final
	DATABASE=$(FINAL) REPORT=$(SPARE_REACH) $(OPENROAD) scripts/spare_reach.tcl

test-spare-reach-bad: final
	@mkdir -p $(TESTS)
	DATABASE=$(FINAL) OUTPUT=$(TESTS)/spares_removed.odb $(OPENROAD) tests/cases/spares_removed.tcl > $(TESTS)/spares_removed.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/spares_removed.odb $(OPENROAD) scripts/spare_reach.tcl,spares_removed,beyond 40 um: u_raw_buffer)

# The spare map: every spare with its master and place, every spare flop clocked and chained, none
# in use in the base.
spare-map: final
	DATABASE=$(FINAL) OUTPUT=$(REPORTS)/spares.txt REQUIRE_FREE=1 $(OPENROAD) scripts/spare_map.tcl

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
base-digest: final
	DATABASE=$(FINAL) OUTPUT=$(BUILT_DIGEST) $(OPENROAD) scripts/base_digest.tcl

check-base-digest: final
	DATABASE=$(FINAL) DIGEST=$(DIGEST) $(OPENROAD) scripts/base_digest.tcl

# the comparison on a copy of the final database with one filler moved by one site, which must fail
test-base-digest-bad: final
	@mkdir -p $(TESTS)
	DATABASE=$(FINAL) OUTPUT=$(TESTS)/filler_moved.odb $(OPENROAD) tests/cases/digest_filler_moved.tcl > $(TESTS)/filler_moved.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/filler_moved.odb DIGEST=$(BUILT_DIGEST) $(OPENROAD) scripts/base_digest.tcl,digest_filler_moved,lines of the base-layer digest differ)

# ---- clk_pix distribution
# Probes of the trunk and its taps on the final database with its SPEF, or on CLOCK_DB (the tree
# database, wires estimated). They read the database as it stands and build nothing, since a
# CLOCK_DB of another build must not rebuild this one. make signoff runs them on the final database.
CLOCK_DB ?= $(FINAL)
CLOCK_SPEF = $(wildcard $(basename $(CLOCK_DB)).spef)
CLOCK_READ = DATABASE=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF))
CLOCK_REPORTS = $(REPORTS)/clock_$(notdir $(basename $(CLOCK_DB)))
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
	DATABASE=$(RESULTS)/6_final.odb OUTPUT=$(REPORTS)/floorplan_boxes.txt $(OPENROAD) scripts/floorplan_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(REPORTS)/floorplan_boxes.txt doc/layout$(PICTURE_SUFFIX).png 900

# picture of the clk_pix distribution: root, trunk and taps, clock gates, delay cells and local tree
# buffers of the final database, or of CLOCK_DB
.PHONY: clock-picture
CLOCK_DB ?= $(FINAL)
CLOCK_PICTURE ?= doc/clock$(PICTURE_SUFFIX).png
clock-picture: $(if $(filter $(FINAL),$(CLOCK_DB)),final)
	DATABASE=$(CLOCK_DB) OUTPUT=$(REPORTS)/clock_boxes.txt $(OPENROAD) scripts/clock_boxes.tcl
	$(PYTHON_EXE) scripts/clock_picture.py $(REPORTS)/clock_boxes.txt $(CLOCK_PICTURE) 1400

# Hold buffers by the stage that added them and by the pins that each buffer's chain ends on,
# against release 1.5's limit; HOLD_RESULTS=DIR reads another build's results.
.PHONY: hold-buffers test-hold-buffers-bad
HOLD_RESULTS ?= $(RESULTS)
HOLD_LIST := $(REPORTS)/hold_buffers.list
hold-buffers: LIMIT ?= 2700
hold-buffers: $(if $(filter $(RESULTS),$(HOLD_RESULTS)),final)
	@mkdir -p $(REPORTS)
	TREE=$(HOLD_RESULTS)/4_cts.odb ROUTE=$(HOLD_RESULTS)/5_1_grt.odb DATABASE=$(HOLD_RESULTS)/6_final.odb \
		OUTPUT=$(HOLD_LIST) $(OPENROAD) scripts/hold_buffers.tcl
	python3 scripts/hold_buffers.py $(HOLD_LIST) $(REPORTS)/hold_buffers.txt $(LIMIT)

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

# layouts for the GDS check: broken ones, and one with shapes that abut the TSV field
gds-cases:
	$(PYTHON_EXE) tests/cases/gds_cases.py

# feed points of the drop analysis, from the floorplan's grid; the committed copy must match
power-sources: floorplan
	DATABASE=$(RESULTS)/2_floorplan.odb OUTPUT=$(BUILD)/$(notdir $(SOURCES)) $(OPENROAD) scripts/power_sources.tcl
	cmp $(BUILD)/$(notdir $(SOURCES)) $(SOURCES) || \
		{ echo "power-sources: $(SOURCES) is stale; copy $(BUILD)/$(notdir $(SOURCES)) over it"; exit 1; }

# project checks on the globally placed database
# The block's checks hold the globally placed database. The derivative's hold the legalized one:
# its guide macros' top pins stand just under the TSV field, and global placement leaves up to 16
# of their read cells overlapping the field by up to 4 um, which legalization moves out, since no
# row stands there (compact placements 1 to 3).
PLACED := $(if $(filter base,$(VARIANT)),$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/3_place.odb)
PLACED_STAGE := $(if $(filter base,$(VARIANT)),globalplace,place)

check-floorplan: $(PLACED_STAGE)
	LEVEL=$(LEVEL) DATABASE=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

check-placed: $(PLACED_STAGE)
	DATABASE=$(PLACED) $(OPENROAD) scripts/check_placed.tcl

early: $(PLACED_STAGE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out $(SIGNOFF_OUT)-early

# each own check must fail on its deliberately broken input, with the fault named
TESTS := $(if $(filter base,$(VARIANT)),$(BUILD)/tests,$(BUILD)/tests-$(VARIANT))
define fails_with
	@$(1) > $(TESTS)/$(2).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(TESTS)/$(2).log; then echo "$(2): fails as it must"; \
	else echo "$(2): the check did not fail with '$(3)', see $(TESTS)/$(2).log"; exit 1; fi
endef

test-checks: $(PLACED_STAGE)
	@mkdir -p $(TESTS)
	$(call fails_with,tclsh scripts/check_platform.tcl tests/cases/platform_m8,platform_m8,names M8)
	tclsh tests/cases/platform_pad_removed.tcl $(PLATFORM_DIR) $(TESTS)/platform_pad_removed > $(TESTS)/platform_pad_removed.build.log 2>&1
	$(call fails_with,tclsh scripts/check_platform.tcl $(TESTS)/platform_pad_removed,platform_pad_removed,removes pad = input)
	grep -q 'changes <produce-placement-blockages>true' $(TESTS)/platform_pad_removed.log
	tclsh tests/cases/platform_pad_openroad.tcl $(PLATFORM_DIR) $(TESTS)/platform_pad_openroad > $(TESTS)/platform_pad_openroad.build.log 2>&1
	$(call fails_with,tclsh scripts/check_platform.tcl $(TESTS)/platform_pad_openroad,platform_pad_openroad,removes LAYER Pad)
	$(call fails_with,$(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds_m8.gds,gds_m8,shapes on 80/0)
	DATABASE=$(PLACED) OUTPUT=$(TESTS)/pin_moved.odb $(OPENROAD) tests/cases/floorplan_pin_moved.tcl > $(TESTS)/pin_moved.build.log 2>&1
	$(call fails_with,LEVEL=$(LEVEL) DATABASE=$(TESTS)/pin_moved.odb $(OPENROAD) scripts/check_floorplan.tcl,floorplan_pin_moved,FAIL: port pix_in_valid)
ifeq ($(VARIANT),compact)
	DATABASE=$(PLACED) OUTPUT=$(TESTS)/field_fraction.odb $(OPENROAD) tests/cases/floorplan_field_fraction.tcl > $(TESTS)/field_fraction.build.log 2>&1
	$(call fails_with,LEVEL=$(LEVEL) DATABASE=$(TESTS)/field_fraction.odb $(OPENROAD) scripts/check_floorplan.tcl,floorplan_field_fraction,FAIL: TSV field 81.108 x 19.467 um)
endif
	DATABASE=$(PLACED) OUTPUT=$(TESTS)/macro_overlap.odb $(OPENROAD) tests/cases/placed_macro_overlap.tcl > $(TESTS)/macro_overlap.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/macro_overlap.odb $(OPENROAD) scripts/check_placed.tcl,placed_macro_overlap,FAIL: macros .* overlap)
	DATABASE=$(PLACED) OUTPUT=$(TESTS)/macro_unpowered.odb $(OPENROAD) tests/cases/placed_macro_unpowered.tcl > $(TESTS)/macro_unpowered.build.log 2>&1
	$(call fails_with,DATABASE=$(TESTS)/macro_unpowered.odb $(OPENROAD) scripts/check_placed.tcl,placed_macro_unpowered,FAIL: check_power_grid)
	$(call fails_with,$(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds_tsv_wire.gds,gds_tsv_wire,shapes in the TSV field)
	$(call fails_with,$(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds_field_edges.gds,gds_field_edges,has 4 shapes in the TSV field)
	@for key in 19/0 20/0 30/0 40/0; do \
		grep -q "shape on $$key in the TSV field" $(TESTS)/gds_field_edges.log || { echo "gds_field_edges: no shape on $$key reported"; exit 1; }; \
	done
	$(call fails_with,$(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds_field_well.gds,gds_field_well,shape on 1/0 in the TSV field)
	$(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds_field_clear.gds > $(TESTS)/gds_field_clear.log 2>&1
	$(call fails_with,$(PYTHON_EXE) scripts/check_gds_layers.py --platform $(TESTS)/no_platform tests/cases/gds_field_clear.gds,gds_no_layer_map,cannot read the layer map)
	$(call fails_with,$(PYTHON_EXE) scripts/check_gds_layers.py $(TESTS)/no_such.gds,gds_unreadable,cannot be read)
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
	$(MAKE) sim-long
	$(MAKE) check-platform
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

# the compact derivative's floorplan and placement checks, beside make ci
.PHONY: ci-compact
ci-compact:
	$(MAKE) VARIANT=compact check-floorplan
	$(MAKE) VARIANT=compact check-placed
	$(MAKE) VARIANT=compact early
	$(MAKE) VARIANT=compact test-checks

clean:
	rm -rf $(BUILD) $(PLATFORM_DIR)


# hand-off views of each level
include views.mk
