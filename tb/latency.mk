# Lookup latency of the workload run

LATENCY_BUILD := build/latency
LATENCY_LIMIT ?= 7
LATENCY_TIME_LIMIT := 300
LATENCY_MONITOR := tb/erc_latency_monitor.sv
LATENCY_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v

# Read the sources and clock period from the design description
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
LATENCY_RTL := $(call design_list,d["files"])
LATENCY_BENCH := $(call design_list,d["bench"]["files"])
LATENCY_PERIOD_NS := $(call design_list,[str(d["clocks"][0]["period_ns"])])

# Build the bench with the monitor bound into it
# The monitor stays out of the bench list of design.json, because it reaches into dut and
# sign-off's design check refuses such a bench.
$(LATENCY_BUILD)/obj/erc_tb: design.json $(LATENCY_MODELS) $(LATENCY_RTL) $(LATENCY_BENCH) $(LATENCY_MONITOR)
	@mkdir -p $(LATENCY_BUILD)
	@echo "latency: building the bench with Verilator"
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module erc_tb \
		--Mdir $(LATENCY_BUILD)/obj -o erc_tb $(LATENCY_MODELS) $(LATENCY_RTL) $(LATENCY_BENCH) $(LATENCY_MONITOR) \
		> $(LATENCY_BUILD)/build.log 2>&1 || { tail -n 20 $(LATENCY_BUILD)/build.log; exit 1; }

.PHONY: latency

# Run the workload and hold its worst latency to the limit
# Verilator closes the log with its own report, whose lines begin with '- ', so the last line
# of the bench is found without them.
latency: $(LATENCY_BUILD)/obj/erc_tb
	@echo "latency: running +test=workload at $(LATENCY_PERIOD_NS) ns (limit $(LATENCY_TIME_LIMIT) s)"
	@timeout $(LATENCY_TIME_LIMIT) $< +test=workload +period_ns=$(LATENCY_PERIOD_NS) 2>&1 \
		| tee $(LATENCY_BUILD)/workload.log | grep --line-buffered -E '^(\[|latency|FIGURE|ERROR|BENCH)' || true
	@last=$$(grep -v -e '^\s*$$' -e '^- ' $(LATENCY_BUILD)/workload.log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ]; then \
	  echo "latency: FAIL the run ended with '$$last', not BENCH PASS"; exit 1; \
	fi
	@figure=$$(sed -n 's/^FIGURE lookup_latency_cycles \([0-9][0-9]*\)$$/\1/p' $(LATENCY_BUILD)/workload.log); \
	if [ -z "$$figure" ]; then \
	  echo "latency: FAIL the run printed no lookup_latency_cycles"; exit 1; \
	fi; \
	if [ "$$figure" -gt $(LATENCY_LIMIT) ]; then \
	  echo "latency: FAIL $$figure cycles, above $(LATENCY_LIMIT)"; exit 1; \
	fi; \
	echo "latency: pass, $$figure cycles at most $(LATENCY_LIMIT)"
