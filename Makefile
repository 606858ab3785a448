# Ambriz-ERC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp

THREADS := 8
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF := signoff

COLUMN := build/erc_column
TOP := build/erc_top
NORM_LANES ?=

# Sources named in a block's setup file, and the column's in its design description
setup_sources = $(shell sed -n '/^set rtl_files {/,/^}/p' flow/$(1)/setup.tcl | grep -o 'rtl/[A-Za-z0-9_]*\.sv')
COLUMN_RTL := $(shell sed -n '/"files"/,/\]/p;/\]/q' designs/erc_column.json | grep -o 'rtl/[A-Za-z0-9_]*\.sv')

LIB_COMMON := flow/lib/common.tcl flow/lib/kit.tcl flow/lib/report.tcl

# Content stamps
# A stamp holds the checksums of a stage's inputs and settings. It is rewritten, and so gets
# a new date, only when that content changes, so a stage reruns on content and not on dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo 'settings: $(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Swap failing paths of a final layout to the faster flavor, on its extracted wires
# $(1) block, $(2) build folder, $(3) more settings, $(4) suffix of the log names of a later swap
define swap_stage
	@echo "stage: threshold swap of $(1)"
	SWAP_PHASE=choose DESIGN=$(1) BUILD_DIR=$(2) $(3) $(OPENROAD) flow/lib/swap.tcl 2>&1 | tee $(2)/logs/swap$(4).log \
		| { grep -E '^(swap|final)[ :]|ERROR' || true; }
	SWAP_PHASE=apply DESIGN=$(1) BUILD_DIR=$(2) $(3) $(OPENROAD) flow/lib/swap.tcl 2>&1 | tee $(2)/logs/swap_apply$(4).log \
		| { grep -E '^(swap|final)[ :]|ERROR' || true; }
endef

# Size cells up on the paths that still miss after the swap, on the extracted wires, and route
# the nets of the cells whose width changed again
# $(1) block, $(2) build folder, $(3) more settings
define resize_stage
	@echo "stage: size-up of $(1)"
	RESIZE_PHASE=choose DESIGN=$(1) BUILD_DIR=$(2) $(3) $(OPENROAD) flow/lib/resize.tcl 2>&1 | tee $(2)/logs/resize.log \
		| { grep -E '^(resize|final)[ :]|ERROR' || true; }
	RESIZE_PHASE=apply DESIGN=$(1) BUILD_DIR=$(2) $(3) $(OPENROAD) flow/lib/resize.tcl 2>&1 \
		| tee $(2)/logs/resize_apply.log | { grep -E '^(resize|final|route)[ :]|ERROR' || true; }
endef

# Run one OpenROAD stage of a block
# $(1) block, $(2) build folder, $(3) stage script
define openroad_stage
	@echo "stage: $(notdir $(basename $@)) of $(1)"
	@mkdir -p $(2)/logs
	DESIGN=$(1) BUILD_DIR=$(2) $(OPENROAD) $(3) 2>&1 | tee $(2)/logs/$(notdir $(basename $@)).log | { grep -E '^(floorplan|scan|macro|pins|supply|check_setup|global placement|global route|placement|detailed|repair|chains|clock|setup|hold|route|final)[ :]|ERROR' || true; }
	@test -f $@
endef

.PHONY: FORCE ci ci-function-top ci-function-column column-synth column-floorplan column-power column-global column-chains column-place \
	column-cts column-route column-final column-gds column-picture column-check ci-column clean-column

# Column stages
column-synth: $(COLUMN)/synth.v
column-floorplan: $(COLUMN)/floorplan.odb
column-power: $(COLUMN)/power.odb
column-global: $(COLUMN)/global.odb
column-chains: $(COLUMN)/chains.odb
column-place: $(COLUMN)/place.odb
column-cts: $(COLUMN)/cts.odb
column-route: $(COLUMN)/route.odb
column-final: $(COLUMN)/final.odb $(COLUMN)/final.gds
column-gds: $(COLUMN)/final.gds
column-picture: $(COLUMN)/final.png

$(COLUMN)/synth.stamp: $(COLUMN_RTL) designs/erc_column.json flow/lib/synth.tcl flow/lib/kit.tcl \
		flow/erc_column/setup.tcl FORCE
	$(call content_stamp,NORM_LANES=$(NORM_LANES))

$(COLUMN)/synth.v: $(COLUMN)/synth.stamp
	@echo "stage: synthesis of erc_column"
	@mkdir -p $(COLUMN)/logs
	DESIGN=erc_column BUILD_DIR=$(COLUMN) NORM_LANES=$(NORM_LANES) \
		$(YOSYS) -l $(COLUMN)/logs/synth.log -c flow/lib/synth.tcl
	@grep -E 'cells$$|Chip area' $(COLUMN)/synth_stat.txt

$(COLUMN)/floorplan.stamp: $(COLUMN)/synth.v $(LIB_COMMON) flow/lib/layout.tcl flow/lib/scan.tcl \
		flow/lib/floorplan.tcl flow/erc_column/setup.tcl flow/erc_column/floorplan.tcl \
		constraints/erc_column/func.sdc FORCE
	$(call content_stamp)

$(COLUMN)/floorplan.odb: $(COLUMN)/floorplan.stamp
	$(call openroad_stage,erc_column,$(COLUMN),flow/lib/floorplan.tcl)

$(COLUMN)/power.stamp: $(COLUMN)/floorplan.odb $(LIB_COMMON) flow/lib/layout.tcl flow/lib/power.tcl \
		flow/erc_column/setup.tcl constraints/erc_column/func.sdc FORCE
	$(call content_stamp)

$(COLUMN)/power.odb: $(COLUMN)/power.stamp
	$(call openroad_stage,erc_column,$(COLUMN),flow/lib/power.tcl)

$(COLUMN)/global.stamp: $(COLUMN)/power.odb $(LIB_COMMON) flow/lib/layout.tcl flow/lib/global_place.tcl \
		flow/erc_column/setup.tcl constraints/erc_column/func.sdc FORCE
	$(call content_stamp)

$(COLUMN)/global.odb: $(COLUMN)/global.stamp
	$(call openroad_stage,erc_column,$(COLUMN),flow/lib/global_place.tcl)

$(COLUMN)/chains.stamp: $(COLUMN)/global.odb $(LIB_COMMON) flow/lib/scan.tcl flow/lib/chains.tcl \
		flow/erc_column/setup.tcl constraints/erc_column/func.sdc FORCE
	$(call content_stamp)

$(COLUMN)/chains.odb: $(COLUMN)/chains.stamp
	$(call openroad_stage,erc_column,$(COLUMN),flow/lib/chains.tcl)

$(COLUMN)/place.stamp: $(COLUMN)/chains.odb $(LIB_COMMON) flow/lib/place.tcl \
		flow/lib/mirror.tcl flow/lib/mirror_cells.tcl \
		flow/erc_column/setup.tcl constraints/erc_column/func.sdc FORCE
	$(call content_stamp)

$(COLUMN)/place.odb: $(COLUMN)/place.stamp
	$(call openroad_stage,erc_column,$(COLUMN),flow/lib/place.tcl)

$(COLUMN)/cts.stamp: $(COLUMN)/place.odb $(LIB_COMMON) flow/lib/layout.tcl flow/lib/cts.tcl \
		flow/lib/mirror.tcl flow/lib/mirror_cells.tcl \
		flow/erc_column/setup.tcl flow/erc_column/clock.tcl constraints/erc_column/func.sdc FORCE
	$(call content_stamp)

$(COLUMN)/cts.odb: $(COLUMN)/cts.stamp
	$(call openroad_stage,erc_column,$(COLUMN),flow/lib/cts.tcl)

$(COLUMN)/route.stamp: $(COLUMN)/cts.odb $(LIB_COMMON) flow/lib/layout.tcl flow/lib/route.tcl \
		flow/erc_column/setup.tcl constraints/erc_column/func.sdc FORCE
	$(call content_stamp)

$(COLUMN)/route.odb: $(COLUMN)/route.stamp
	$(call openroad_stage,erc_column,$(COLUMN),flow/lib/route.tcl)

# The final stage repairs the routed column on its extracted wires when it misses timing or
# slew. FINAL_REPAIR=0 writes the views from the routed column as it is.
FINAL_REPAIR ?= 1
export FINAL_REPAIR

# After the threshold swap, the repeater pass of the top (flow/lib/split.tcl) runs on the
# column's extracted layout too, for its clock nets above the clock limit and its data nets
# above the transition limit. It changes the layout only where it finds one.
$(COLUMN)/final.stamp: $(COLUMN)/route.odb $(LIB_COMMON) flow/lib/layout.tcl flow/lib/reroute.tcl flow/lib/final.tcl \
		flow/lib/swap.tcl flow/lib/split.tcl flow/lib/eco.tcl flow/erc_column/setup.tcl \
		constraints/erc_column/func.sdc FORCE
	$(call content_stamp,FINAL_REPAIR=$(FINAL_REPAIR))

$(COLUMN)/final.odb $(COLUMN)/final.def $(COLUMN)/final.v $(COLUMN)/final.sdc $(COLUMN)/final.spef &: \
		$(COLUMN)/final.stamp
	$(call openroad_stage,erc_column,$(COLUMN),flow/lib/final.tcl)
	$(call swap_stage,erc_column,$(COLUMN))
	@echo "stage: repeaters of erc_column"
	DESIGN=erc_column BUILD_DIR=$(COLUMN) $(OPENROAD) flow/lib/split.tcl 2>&1 | tee $(COLUMN)/logs/split.log \
		| { grep -E '^(split|eco|route)[ :]|ERROR' || true; }

# GDS from the final DEF, with the kit's cell layouts
# The kit ships no layout for fakeram_256x128 or fakeregfile_128x64 (LEF and Liberty only), so
# both stay empty cells in the GDS.
KIT := $(FLOW_HOME)/platforms/asap7
PYTHON := $(or $(PYTHON_EXE),python3)

$(COLUMN)/final.gds: $(COLUMN)/final.def flow/lib/gds.py
	@echo "stage: gds of erc_column"
	$(PYTHON) flow/lib/gds.py --design erc_column --def $(COLUMN)/final.def \
		--tech $(KIT)/KLayout/asap7.lyt \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef \
		$(KIT)/lef/fakeregfile_128x64.lef \
		--gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
		--allow-empty 'fakeram_256x128|fakeregfile_128x64' --out $@.tmp 2>&1 | tee $(COLUMN)/logs/gds.log
	@mv $@.tmp $@

# Layout picture of the final column
$(COLUMN)/final.png: $(COLUMN)/final.odb flow/erc_column/picture.tcl
	@echo "stage: picture of erc_column"
	DESIGN=erc_column BUILD_DIR=$(COLUMN) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/erc_column/picture.tcl 2>&1 \
		| tee $(COLUMN)/logs/picture.log | grep -E '^picture:|ERROR'
	@test -f $@

# Floorplan and scan targets of a placed column
column-check: $(COLUMN)/floorplan.odb $(COLUMN)/chains.odb
	DESIGN=erc_column BUILD_DIR=$(COLUMN) DATABASE=$(COLUMN)/floorplan.odb \
		$(OPENROAD) flow/lib/check_floorplan.tcl 2>&1 | tee $(COLUMN)/logs/check_floorplan.log | grep -E '^(check|pass|FAIL)'
	DESIGN=erc_column BUILD_DIR=$(COLUMN) DATABASE=$(COLUMN)/chains.odb \
		$(OPENROAD) flow/lib/check_floorplan.tcl 2>&1 | tee $(COLUMN)/logs/check_placed.log | grep -E '^(check|pass|FAIL)' 

# Continuous integration
# The column through global placement and scan stitching, its floorplan and scan targets, and
# the early sign-off of both levels. The top is synthesized against views of that column.
ci-column: $(COLUMN)/chains.odb column-check
	$(MAKE) --no-print-directory $(TOP)/synth.v COLUMN_DB=$(COLUMN)/chains.odb
	$(SIGNOFF) run signoff/erc_column.toml --early $(COLUMN)/chains.odb
	$(SIGNOFF) run signoff/erc_top.toml --early $(TOP)/synth.v

clean-column:
	rm -rf $(COLUMN)

# Function checks of both levels
ci-function-top:
	$(SIGNOFF) run signoff/erc_top.toml --only lock,design,bench,mutants,coverage --out build/ci/erc_top

ci-function-column:
	$(SIGNOFF) run signoff/erc_column.toml --only lock,design,bench,mutants,coverage --out build/ci/erc_column

# Every CI check, with a count of passes and failures
CI_CHECKS := ci-function-top ci-function-column ci-column

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "ci: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$check failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Protocol models, outside CI
-include model/model.mk

# Top stages
-include flow/erc_top/top.mk

# ECO of the next stepping
-include flow/eco.mk

# Gate-level simulations, lookup latency, own target checks and sign-off runs
-include tb/gate.mk
-include tb/latency.mk
-include flow/check/check.mk
-include flow/signoff.mk
