SCAN_SRAM := build/scan-sram
SCAN_SRAM_SEED ?= 1
SCAN_SRAM_SOURCES := tests/scan_sram/scan_sram_tb.sv tb/remosaic_tb.sv

.PHONY: test-scan-sram test-scan-sram-full test-scan-sram-bad

# Run-time copies of the kit's models as check-scan makes them, with a 20 ps flop output delay.
# The gates that only feed the timing checks are left out as well, since Icarus runs without
# specify blocks, and they cost about a third of the run time.
$(SCAN_SRAM)/cells/models.f: $(addprefix $(SCAN_KIT)/,$(addsuffix .v,$(SCAN_KIT_FILES)))
	@mkdir -p $(SCAN_SRAM)/cells
	@rm -f $@
	@for flavour in R L SL; do \
		for file in $(SCAN_KIT_FILES); do \
			sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
				-e 's/^\([[:space:]]*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.02 (\2, int_fwire_\3);/' \
				-e '/\/\/ Additional timing gates/,/^[[:space:]]*specify/{/specify/!d}' \
				$(SCAN_KIT)/$$file.v > $(SCAN_SRAM)/cells/$${file}_$$flavour.v; \
			echo "-l $(SCAN_SRAM)/cells/$${file}_$$flavour.v" >> $@; \
		done; \
	done
	@test "$$(grep -c 'buf #0.02' $(SCAN_SRAM)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_R.v)" -gt 0 \
		|| { echo "test-scan-sram: no flop output found in the kit's sequential models" >&2; rm -f $@; exit 1; }

# the model's vectors, with the outputs left unjudged from power-up to the reset after the shift
$(SCAN_SRAM)/vectors/%.hex: tests/cases/scan_sram/%.run model/remosaic.py tests/scan_sram/scan_sram_vectors.py rtl/remosaic.v
	@mkdir -p $(SCAN_SRAM)/vectors
	@columns=$$(sed -nE 's/.*parameter[[:space:]]+(integer[[:space:]]+)?WINDOW_COLS[[:space:]]*=[[:space:]]*([0-9]+).*/\2/p' rtl/remosaic.v | head -n 1); \
	$(or $(PYTHON),python3) model/remosaic.py case $< --window-cols $$columns --out $@.model > $(SCAN_SRAM)/vectors/$*.model.log \
		|| { cat $(SCAN_SRAM)/vectors/$*.model.log; exit 1; }
	@$(or $(PYTHON),python3) tests/scan_sram/scan_sram_vectors.py $@.model $@ > $(SCAN_SRAM)/vectors/$*.log \
		|| { rm -f $@; exit 1; }

# $(1) label, $(2) netlist, each target with its own so that they can run together
define scan_sram_netlist
	@if [ ! -f "$(SCAN_DATABASE)" ] || [ ! -f "$(SCAN_CHAINS)" ]; then \
		echo "$(1): FAIL, no placed database with stitched chains ($(SCAN_STAGES:%=%.odb)) or no $(SCAN_CHAINS)"; exit 1; \
	fi
	@mkdir -p $(SCAN_SRAM)
	@rm -f $(2)
	@DATABASE=$(SCAN_DATABASE) OUTPUT=$(2) openroad -no_init -exit scripts/scan_netlist.tcl > $(2).log 2>&1 && [ -s $(2) ] \
		|| { echo "$(1): FAIL, no netlist, see $(2).log"; exit 1; }
endef

# $(1) netlist, $(2) run, $(3) name of the log
define scan_sram_simulate
	@iverilog -g2012 -s scan_sram_tb -o $(SCAN_SRAM)/$(3).vvp $(SCAN_SRAM_SOURCES) $(1) $(BENCH_MODELS) \
		-f $(SCAN_SRAM)/cells/models.f -l $(SCAN_KIT)/empty.v > $(SCAN_SRAM)/$(3).build.log 2>&1 \
		|| { grep -v 'sorry: ifnone' $(SCAN_SRAM)/$(3).build.log | tail -n 20; echo "$(3): FAIL, the netlist does not build"; exit 1; }
	@lengths=$$(awk '$$1 == "chain" { sub(":", "", $$4); printf "+length%s=%s ", $$2, $$4 }' $(SCAN_CHAINS)); \
	flops=$$(grep -cE '^[[:space:]]*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL) ' $(1)); \
	start=$$(date +%s); \
	vvp -n $(SCAN_SRAM)/$(3).vvp +test=$(2) +vectors=$(SCAN_SRAM)/vectors +period_ns=$(BENCH_PERIOD_NS) \
		+seed=$(SCAN_SRAM_SEED) $$lengths +flops=$$flops > $(SCAN_SRAM)/$(3).log 2>&1; \
	echo $$? > $(SCAN_SRAM)/$(3).status; \
	echo $$(( $$(date +%s) - start )) > $(SCAN_SRAM)/$(3).seconds
endef

# passes on BENCH PASS and SHIFT PASS with a zero exit, and nothing else
# $(1) name of the log, $(2) label
define scan_sram_verdict
	@log=$(SCAN_SRAM)/$(1).log; status=$$(cat $(SCAN_SRAM)/$(1).status); seconds=$$(cat $(SCAN_SRAM)/$(1).seconds); \
	if [ "$$status" = 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SHIFT PASS' $$log \
		&& ! grep -q 'BENCH FAIL\|SHIFT FAIL' $$log; then \
		echo "$(2): PASS in $$seconds s, $$(grep '^SHIFT PASS' $$log | cut -c12-) (from $(SCAN_DATABASE))"; \
	else \
		echo "$(2): FAIL in $$seconds s, $$(grep -m 1 'BENCH FAIL\|SHIFT FAIL' $$log || echo "no verdict, exit $$status"), see $$log"; \
		exit 1; \
	fi
endef

test-scan-sram: $(SCAN_SRAM)/cells/models.f $(SCAN_SRAM)/vectors/short.hex
	$(call scan_sram_netlist,test-scan-sram,$(SCAN_SRAM)/short.scan.v)
	$(call scan_sram_simulate,$(SCAN_SRAM)/short.scan.v,short,short)
	$(call scan_sram_verdict,short,test-scan-sram)

# the workload's full-width frame, for make signoff (about 208,600 cycles)
test-scan-sram-full: $(SCAN_SRAM)/cells/models.f $(SCAN_SRAM)/vectors/full.hex
	$(call scan_sram_netlist,test-scan-sram-full,$(SCAN_SRAM)/full.scan.v)
	$(call scan_sram_simulate,$(SCAN_SRAM)/full.scan.v,full,full)
	$(call scan_sram_verdict,full,test-scan-sram-full)

# A copy of the netlist in which GUIDE_WEIGHT's programmed register keeps its value through
# rst_reg_n. The short run commits without writing it, so the shifted value reaches the frame,
# and this passes only when the run fails on the frame's output data after a good shift.
test-scan-sram-bad: $(SCAN_SRAM)/cells/models.f $(SCAN_SRAM)/vectors/short.hex
	$(call scan_sram_netlist,test-scan-sram-bad,$(SCAN_SRAM)/not_reset.scan.v)
	@$(or $(PYTHON),python3) tests/cases/scan_sram/register_not_reset.py $(SCAN_SRAM)/not_reset.scan.v $(SCAN_SRAM)/not_reset.v \
		> $(SCAN_SRAM)/not_reset.patch.log 2>&1 \
		&& [ "$$(grep -c ' held while ' $(SCAN_SRAM)/not_reset.patch.log)" = 8 ] \
		|| { cat $(SCAN_SRAM)/not_reset.patch.log; echo "test-scan-sram-bad: FAIL, no broken netlist with the 8 flops changed"; exit 1; }
	$(call scan_sram_simulate,$(SCAN_SRAM)/not_reset.v,short,not_reset)
	@log=$(SCAN_SRAM)/not_reset.log; \
	if [ "$$(cat $(SCAN_SRAM)/not_reset.status)" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
		echo "test-scan-sram-bad: FAIL, the test passed a netlist whose GUIDE_WEIGHT register is not reset, see $$log"; exit 1; \
	fi; \
	if ! grep -q '^SHIFT PASS' $$log || ! grep -q '^BENCH FAIL .*: output data expected .*(frame 0, ' $$log; then \
		echo "test-scan-sram-bad: FAIL, the run did not fail on the frame's data after a good shift and reset, see $$log"; \
		grep -m 1 'BENCH FAIL\|SHIFT FAIL' $$log; exit 1; \
	fi; \
	echo "test-scan-sram-bad: PASS, the shifted GUIDE_WEIGHT reached the frame in $$(cat $(SCAN_SRAM)/not_reset.seconds) s:"; \
	grep -m 1 '^BENCH FAIL' $$log
