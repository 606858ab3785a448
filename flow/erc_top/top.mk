# Top level stages

COLUMN_DB ?= $(if $(wildcard $(COLUMN)/final.odb),$(COLUMN)/final.odb,$(COLUMN)/place.odb)
TOP_CPUS ?= 0-7
TOP_THREADS ?= 8
export TOP_THREADS
TOP_VIEWS := $(TOP)/erc_column.lef $(TOP)/erc_column_slow.lib $(TOP)/erc_column_typical.lib \
	$(TOP)/erc_column_fast.lib

# Pin the top's tools to their cores
$(TOP)/%: private OPENROAD := taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
$(TOP)/%: private YOSYS := taskset -c $(TOP_CPUS) yosys -q

.PHONY: top-abstract top-synth top-floorplan top-power top-global top-chains top-place top-picture \
	top-cts top-route top-final top-gds top-final-picture clean-top

top-abstract: $(TOP_VIEWS)
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-power: $(TOP)/power.odb
top-global: $(TOP)/global.odb
top-chains: $(TOP)/chains.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds
top-gds: $(TOP)/final.gds
top-final-picture: $(TOP)/final.png

# Column views, one session a corner
$(TOP)/abstract.stamp: $(COLUMN_DB) flow/erc_top/abstract.tcl flow/lib/kit.tcl flow/erc_column/setup.tcl \
		constraints/erc_column/func.sdc FORCE
	$(call content_stamp,COLUMN_DB=$(COLUMN_DB))

$(TOP)/erc_column_slow.lib $(TOP)/erc_column.lef &: $(TOP)/abstract.stamp
	@echo "stage: slow view and abstract of erc_column from $(COLUMN_DB)"
	@mkdir -p $(TOP)/logs
	CORNER=slow COLUMN_DB=$(COLUMN_DB) BUILD_DIR=$(TOP) $(OPENROAD) flow/erc_top/abstract.tcl 2>&1 \
		| tee $(TOP)/logs/abstract_slow.log | grep -E '^abstract:|ERROR'
	@test -f $(TOP)/erc_column_slow.lib -a -f $(TOP)/erc_column.lef

$(TOP)/erc_column_typical.lib $(TOP)/erc_column_fast.lib: $(TOP)/erc_column_%.lib: $(TOP)/abstract.stamp
	@echo "stage: $* view of erc_column from $(COLUMN_DB)"
	@mkdir -p $(TOP)/logs
	CORNER=$* COLUMN_DB=$(COLUMN_DB) BUILD_DIR=$(TOP) $(OPENROAD) flow/erc_top/abstract.tcl 2>&1 \
		| tee $(TOP)/logs/abstract_$*.log | grep -E '^abstract:|ERROR'
	@test -f $@

# Transition of each column input's own wire, for the top's repeater pass
$(TOP)/erc_column_inputs.stamp: $(COLUMN_DB) flow/erc_top/column_inputs.tcl flow/lib/kit.tcl \
		flow/erc_column/setup.tcl constraints/erc_column/func.sdc FORCE
	$(call content_stamp,COLUMN_DB=$(COLUMN_DB))

$(TOP)/erc_column_inputs.txt: $(TOP)/erc_column_inputs.stamp
	@echo "stage: input wires of erc_column from $(COLUMN_DB)"
	@mkdir -p $(TOP)/logs
	COLUMN_DB=$(COLUMN_DB) BUILD_DIR=$(TOP) $(OPENROAD) flow/erc_top/column_inputs.tcl 2>&1 \
		| tee $(TOP)/logs/column_inputs.log | grep -E '^column inputs:|ERROR'
	@test -f $@

# Synthesis with the columns as black boxes
$(TOP)/synth.stamp: $(call setup_sources,erc_top) $(TOP_VIEWS) flow/lib/synth.tcl flow/lib/kit.tcl \
		flow/erc_top/setup.tcl FORCE
	$(call content_stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	@echo "stage: synthesis of erc_top"
	@mkdir -p $(TOP)/logs
	DESIGN=erc_top BUILD_DIR=$(TOP) $(YOSYS) -l $(TOP)/logs/synth.log -c flow/lib/synth.tcl
	@grep -E 'cells$$|Chip area' $(TOP)/synth_stat.txt

# Floorplan, columns, macros, pins and taps
$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_VIEWS) $(LIB_COMMON) flow/lib/layout.tcl flow/lib/scan.tcl \
		flow/lib/floorplan.tcl flow/erc_top/setup.tcl flow/erc_top/floorplan.tcl \
		constraints/erc_top/func.sdc FORCE
	$(call content_stamp)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call openroad_stage,erc_top,$(TOP),flow/lib/floorplan.tcl)

# Power grid
$(TOP)/power.stamp: $(TOP)/floorplan.odb $(LIB_COMMON) flow/lib/layout.tcl flow/erc_top/power.tcl \
		flow/erc_top/setup.tcl constraints/erc_top/func.sdc FORCE
	$(call content_stamp)

$(TOP)/power.odb: $(TOP)/power.stamp
	$(call openroad_stage,erc_top,$(TOP),flow/erc_top/power.tcl)

# Global placement
$(TOP)/global.stamp: $(TOP)/power.odb $(LIB_COMMON) flow/lib/layout.tcl flow/lib/global_place.tcl \
		flow/erc_top/setup.tcl constraints/erc_top/func.sdc FORCE
	$(call content_stamp)

$(TOP)/global.odb: $(TOP)/global.stamp
	$(call openroad_stage,erc_top,$(TOP),flow/lib/global_place.tcl)

# Scan chains and port buffers
$(TOP)/chains.stamp: $(TOP)/global.odb $(LIB_COMMON) flow/lib/scan.tcl flow/lib/chains.tcl \
		flow/erc_top/setup.tcl constraints/erc_top/func.sdc FORCE
	$(call content_stamp)

$(TOP)/chains.odb: $(TOP)/chains.stamp
	$(call openroad_stage,erc_top,$(TOP),flow/lib/chains.tcl)

# Repair and detailed placement
$(TOP)/place.stamp: $(TOP)/chains.odb $(LIB_COMMON) flow/lib/place.tcl \
		flow/lib/mirror.tcl flow/lib/mirror_cells.tcl \
		flow/erc_top/setup.tcl constraints/erc_top/func.sdc FORCE
	$(call content_stamp)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call openroad_stage,erc_top,$(TOP),flow/lib/place.tcl)

# Clock tree, setup and hold repair
$(TOP)/cts.stamp: $(TOP)/place.odb $(LIB_COMMON) flow/lib/layout.tcl flow/lib/cts.tcl flow/lib/hold_mode.tcl \
		flow/lib/mirror.tcl flow/lib/mirror_cells.tcl \
		flow/erc_top/setup.tcl flow/erc_top/clock.tcl constraints/erc_top/func.sdc constraints/erc_top/shift.sdc FORCE
	$(call content_stamp)

# Hold is repaired in the shift mode as well, in a session of its own on the saved tree, since
# the functional repairs never see the tester's 0 ps input budgets.
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call openroad_stage,erc_top,$(TOP),flow/lib/cts.tcl)
	HOLD_STAGE=cts HOLD_MODE=shift DESIGN=erc_top BUILD_DIR=$(TOP) $(OPENROAD) flow/lib/hold_mode.tcl 2>&1 \
		| tee $(TOP)/logs/cts_shift_hold.log | grep -E '^hold:|ERROR'

# Routing
$(TOP)/route.stamp: $(TOP)/cts.odb $(LIB_COMMON) flow/lib/layout.tcl flow/lib/route.tcl \
		flow/erc_top/setup.tcl constraints/erc_top/func.sdc FORCE
	$(call content_stamp)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call openroad_stage,erc_top,$(TOP),flow/lib/route.tcl)

# Fill, netlist, DEF, constraints and parasitics
# The top gets the repair round on extracted wires, as the column does. Its round routes every
# signal net again; it lost 26 ps of setup in the second closure pass and gained 33 ps in the
# third, while the routed top missed setup by 59 ps, which the threshold swap alone does not
# recover. The round now estimates the nets that it changes (flow/lib/final.tcl).
# After the threshold swap, the nets that the full route left above the transition limit get
# repeaters (flow/lib/split.tcl), and the paths that still miss setup get larger cells
# (flow/lib/resize.tcl), each on the extracted wires and with only the changed nets routed again.
# The size-up judges the nets that it changes on estimates, and their route can come out
# longer: in make signoff at 84ad71c it chose -22.2 ps, and once routed the tag regfile 1's read
# into u_column0/access_read read -59.1 ps, its last net 137.8 ps at the column pin and 45.7 ps
# of wire. The repeater pass then runs once more, under names of its own, and takes as well
# each net of a path that misses setup whose wire to a load on the path takes over 25 ps
# (SPLIT_WIRE_DELAY); a threshold swap after it
# takes the paths that still miss to the faster flavor with every wire kept, as in the ECO's
# last round (flow/eco.mk).
TOP_FINAL_REPAIR ?= 1

$(TOP)/final.stamp: $(TOP)/route.odb $(TOP)/erc_column_inputs.txt $(LIB_COMMON) flow/lib/layout.tcl \
		flow/lib/reroute.tcl flow/lib/final.tcl flow/lib/swap.tcl flow/lib/split.tcl flow/lib/eco.tcl \
		flow/lib/resize.tcl flow/lib/route_mend.tcl flow/erc_top/setup.tcl constraints/erc_top/func.sdc FORCE
	$(call content_stamp,FINAL_REPAIR=$(TOP_FINAL_REPAIR))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.sdc $(TOP)/final.spef: private FINAL_REPAIR = $(TOP_FINAL_REPAIR)
# After the final round and after the size-up, the violations that the last route left are
# routed again in a session of their own (flow/lib/route_mend.tcl).
TOP_ROUTE_REPORTS = $(addprefix $(TOP)/reports/,final_drc.rpt route_mend_round_drc.rpt split_drc_1.rpt \
	split_drc_2.rpt resize_drc.rpt split_last_drc_1.rpt split_last_drc_2.rpt)

# Route the violations that this stage's last route left, in a session of their own
# $(1) tag
define top_route_mend
	@echo "stage: route mend of erc_top ($(1))"
	ROUTE_MEND_TAG=$(1) ROUTE_MEND_REPORTS="$(TOP_ROUTE_REPORTS)" DESIGN=erc_top BUILD_DIR=$(TOP) $(OPENROAD) \
		flow/lib/route_mend.tcl 2>&1 | tee $(TOP)/logs/route_mend_$(1).log | { grep -E '^(route|final)[ :]|ERROR' || true; }
endef

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.sdc $(TOP)/final.spef &: $(TOP)/final.stamp
	@rm -f $(TOP_ROUTE_REPORTS) $(TOP)/reports/route_mend_last_drc.rpt
	$(call openroad_stage,erc_top,$(TOP),flow/lib/final.tcl)
	$(call top_route_mend,round)
	$(call swap_stage,erc_top,$(TOP))
	@echo "stage: repeaters of erc_top"
	DESIGN=erc_top BUILD_DIR=$(TOP) $(OPENROAD) flow/lib/split.tcl 2>&1 | tee $(TOP)/logs/split.log \
		| { grep -E '^(split|eco|route)[ :]|ERROR' || true; }
	$(call resize_stage,erc_top,$(TOP))
	@echo "stage: last repeaters of erc_top"
	SPLIT_TAG=split_last SPLIT_WIRE_DELAY=25 DESIGN=erc_top BUILD_DIR=$(TOP) $(OPENROAD) flow/lib/split.tcl 2>&1 \
		| tee $(TOP)/logs/split_last.log | { grep -E '^(split|eco|route)[ :]|ERROR' || true; }
	$(call swap_stage,erc_top,$(TOP),,_last)
	$(call top_route_mend,last)

# GDS with the kit's cells and the routed column's own GDS
# The column's GDS is read last, so that it fills the column's cell, which the DEF brings in
# as an abstract. The regfile macros have no layout in the kit and stay empty cells.
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/erc_column.lef $(COLUMN)/final.gds flow/lib/gds.py
	@echo "stage: gds of erc_top"
	$(PYTHON) flow/lib/gds.py --design erc_top --def $(TOP)/final.def \
		--tech $(KIT)/KLayout/asap7.lyt \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeregfile_128x64.lef \
		$(TOP)/erc_column.lef \
		--gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
		$(COLUMN)/final.gds \
		--allow-empty 'fakeram_256x128|fakeregfile_128x64' --out $@.tmp 2>&1 | tee $(TOP)/logs/gds.log
	@mv $@.tmp $@

# Layout picture of the final top
$(TOP)/final.png: $(TOP)/final.odb flow/erc_top/picture.tcl
	@echo "stage: picture of the final erc_top"
	DESIGN=erc_top BUILD_DIR=$(TOP) STAGE=final PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/erc_top/picture.tcl 2>&1 | tee $(TOP)/logs/final_picture.log | grep -E '^picture:|ERROR'
	@test -f $@

# Layout picture of the placed top
$(TOP)/place.png: $(TOP)/place.odb flow/erc_top/picture.tcl
	@echo "stage: picture of erc_top"
	DESIGN=erc_top BUILD_DIR=$(TOP) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/erc_top/picture.tcl 2>&1 \
		| tee $(TOP)/logs/picture.log | grep -E '^picture:|ERROR'
	@test -f $@

clean-top:
	rm -rf $(TOP)
