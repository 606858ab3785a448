# Gate-level simulations of the final netlists

GATE_BUILD ?= build/gate
GATE_COLUMN_NETLIST ?= $(COLUMN)/final.v
GATE_TOP_NETLIST ?= $(TOP)/final.v
GATE_TIME_LIMIT := 3600
GATE_MACRO_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
GATE_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_KIT_LIBERTY := $(foreach vt,LVT RVT SLVT, \
	$(GATE_KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(GATE_KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(GATE_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(GATE_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(GATE_KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
IVERILOG := iverilog -g2012

# Cell models from the kit's Liberty
# read_liberty leaves out the integrated clock gate, whose function is a state table, so its
# model comes from tb/models.
$(GATE_BUILD)/cells.v: $(GATE_KIT_LIBERTY)
	@mkdir -p $(@D)
	@echo "gate: writing cell models from the kit's Liberty"
	$(YOSYS) -p '$(foreach lib,$^,read_liberty -ignore_miss_func -ignore_miss_data_latch $(lib);) write_verilog -noattr $@'

# Trace the chains of a netlist, then shift a pattern through them
# $(1) level, $(2) chain count, $(3) netlists, top level first
define scan_shift
	@for netlist in $(3); do \
	  test -f $$netlist || { echo "gate: FAIL $$netlist is missing"; exit 1; }; \
	done
	@echo "gate: tracing the scan chains of $(1) in $(3)"
	python3 tb/gate/scan_chains.py --top $(1) --chains $(2) $(addprefix --netlist ,$(3)) \
		--models $(GATE_BUILD)/cells.v $(addprefix --models ,$(GATE_MACRO_MODELS)) \
		--stubs $(GATE_BUILD)/$(1)_stubs.v --plusargs $(GATE_BUILD)/$(1)_chains.args \
		| tee $(GATE_BUILD)/$(1)_chains.log
	@echo "gate: compiling the scan testbench of $(1)"
	$(IVERILOG) -o $(GATE_BUILD)/$(1)_scan.vvp -s $(1)_scan_tb tb/gate/$(1)_scan_tb.sv tb/gate/erc_scan_shift.sv \
		$(3) $(GATE_BUILD)/cells.v $(GATE_BUILD)/$(1)_stubs.v $(GATE_MACRO_MODELS)
	@echo "gate: shifting $(1) (limit $(GATE_TIME_LIMIT) s)"
	timeout $(GATE_TIME_LIMIT) vvp -n $(GATE_BUILD)/$(1)_scan.vvp $$(cat $(GATE_BUILD)/$(1)_chains.args) \
		| tee $(GATE_BUILD)/$(1)_scan.log | grep --line-buffered -E '^(scan|SCAN)'
	@grep -qx 'SCAN PASS' $(GATE_BUILD)/$(1)_scan.log && ! grep -q 'FAIL' $(GATE_BUILD)/$(1)_scan.log
	@echo "gate: scan shift of $(1) passed"
endef

.PHONY: gate-sims scan-shift scan-shift-column scan-shift-top four-state

scan-shift-column: $(GATE_BUILD)/cells.v
	$(call scan_shift,erc_column,4,$(GATE_COLUMN_NETLIST))

scan-shift-top: $(GATE_BUILD)/cells.v
	$(call scan_shift,erc_top,20,$(GATE_TOP_NETLIST) $(GATE_COLUMN_NETLIST))

scan-shift: scan-shift-column scan-shift-top

# Run from reset with every control output checked for unknown values
four-state: $(GATE_BUILD)/cells.v
	@for netlist in $(GATE_TOP_NETLIST) $(GATE_COLUMN_NETLIST); do \
	  test -f $$netlist || { echo "gate: FAIL $$netlist is missing"; exit 1; }; \
	done
	python3 tb/gate/scan_chains.py --top erc_top --netlist $(GATE_TOP_NETLIST) \
		--netlist $(GATE_COLUMN_NETLIST) --models $(GATE_BUILD)/cells.v $(addprefix --models ,$(GATE_MACRO_MODELS)) \
		--stubs $(GATE_BUILD)/four_state_stubs.v
	@echo "gate: compiling the four-state testbench"
	$(IVERILOG) -o $(GATE_BUILD)/four_state.vvp -s erc_top_four_state_tb tb/gate/erc_top_four_state_tb.sv \
		$(GATE_TOP_NETLIST) $(GATE_COLUMN_NETLIST) $(GATE_BUILD)/cells.v $(GATE_BUILD)/four_state_stubs.v \
		$(GATE_MACRO_MODELS)
	@echo "gate: running the top from reset (limit $(GATE_TIME_LIMIT) s)"
	timeout $(GATE_TIME_LIMIT) vvp -n $(GATE_BUILD)/four_state.vvp | tee $(GATE_BUILD)/four_state.log \
		| grep --line-buffered -E '^(four-state|FOUR-STATE)'
	@grep -qx 'FOUR-STATE PASS' $(GATE_BUILD)/four_state.log && ! grep -q 'FAIL' $(GATE_BUILD)/four_state.log
	@echo "gate: four-state run passed"

# Both simulations of both levels, with a count of failures
gate-sims:
	@failed=0; \
	for check in scan-shift-column scan-shift-top four-state; do \
	  echo "gate: $$check"; \
	  if ! $(MAKE) --no-print-directory $$check; then \
	    failed=$$((failed + 1)); \
	    echo "gate: $$check failed"; \
	  fi; \
	done; \
	echo "gate: $$((3 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
