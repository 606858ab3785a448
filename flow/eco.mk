# Next stepping: hold and transition ECO on both levels

COLUMN_ECO := build/erc_column_eco
TOP_ECO := build/erc_top_eco
COLUMN_PARASITICS := build/signoff/erc_column/parasitics
TOP_PARASITICS := build/signoff/erc_top/parasitics
TOP_ECO_VIEWS := $(TOP_ECO)/erc_column.lef $(TOP_ECO)/erc_column_slow.lib $(TOP_ECO)/erc_column_typical.lib \
	$(TOP_ECO)/erc_column_fast.lib
ECO_PRODUCTS := final.odb final.def final.v final.sdc final.spef

# Pin the top's ECO to the top's cores
$(TOP_ECO)/%: private OPENROAD := taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

.PHONY: column-eco top-eco top-eco-abstract

column-eco: $(COLUMN_ECO)/final.odb $(COLUMN_ECO)/final.gds
top-eco-abstract: $(TOP_ECO_VIEWS)
top-eco: $(TOP_ECO)/final.odb $(TOP_ECO)/final.gds

# Time a level in one mode at one corner, and list its hold endpoints below the ECO's margin
# $(1) level, $(2) ECO folder, $(3) database, $(4) mode, $(5) corner, $(6) parasitics, $(7) stage,
# $(8) more settings
hold_session = DESIGN=$(1) BUILD_DIR=$(2) DATABASE=$(3) MODE=$(4) CORNER=$(5) SPEF=$(6) VIEWS_DIR=$(TOP_ECO) \
	HOLD_MARGIN=6 LIST_FILE=$(2)/reports/hold_$(7)_$(4)_$(5).txt STAGE=$(7) $(8) $(OPENROAD) flow/lib/hold_list.tcl \
	> $(2)/logs/hold_$(7)_$(4)_$(5).log 2>&1

# Time a level in both modes at both corners, a session each and two at a time
# $(1) level, $(2) ECO folder, $(3) database, $(4) SS parasitics, $(5) FF parasitics, $(6) stage
define hold_sessions
	$(call hold_session,$(1),$(2),$(3),func,slow,$(4),$(6),SETUP_FILE=$(2)/reports/setup_$(6)_func_slow.txt) & \
	slow=$$!; $(call hold_session,$(1),$(2),$(3),func,fast,$(5),$(6)) & fast=$$!; wait $$slow && wait $$fast
	$(call hold_session,$(1),$(2),$(3),shift,slow,$(4),$(6)) & \
	slow=$$!; $(call hold_session,$(1),$(2),$(3),shift,fast,$(5),$(6)) & fast=$$!; wait $$slow && wait $$fast
	@grep -h -E '^(eco|hold list)[ :]|ERROR' $(2)/logs/hold_$(6)_*.log
	@ls $(2)/reports/hold_$(6)_{func,shift}_{slow,fast}.summary > /dev/null
endef

# Put repeaters on the ECO's nets that its route left above the transition limit
# The top's ECO repairs slew with repair_design on sign-off's parasitics, which judges the nets
# that it buffers on estimates. In make signoff of commit 3093f99 one of its buffers stood
# 49 um from the load that it was put in for, the routed net read 275 ps at SS, and 142 pins
# were over 110 ps in the stepping's sign-off run, 55 of them inputs of base cells whose
# nets the repair had changed. The base top's repeater pass (flow/lib/split.tcl) then runs
# on the ECO's extracted layout with the stepping's constraints, the clock tree frozen, and
# routes only the repeaters' nets; the hold sessions and the mend come after it.
# $(1) level, $(2) ECO folder
define eco_split
	@echo "stage: repeaters of the $(1) ECO"
	SPLIT_SDC=constraints/$(1)/eco_func.sdc SPLIT_CLOCKS=0 DESIGN=$(1) BUILD_DIR=$(2) VIEWS_DIR=$(TOP_ECO) \
		$(OPENROAD) flow/lib/split.tcl 2>&1 | tee $(2)/logs/split.log | { grep -E '^(split|eco|route)[ :]|ERROR' || true; }
	@test -f $(2)/reports/split_summary.txt
	@cat $(2)/reports/split_summary.txt >> $(2)/reports/eco_summary.txt
	$(call eco_route_mend,$(1),$(2),split,eco_drc.rpt split_drc_1.rpt split_drc_2.rpt split_drc_3.rpt)
endef

# Route again what the last route of the top's ECO left, in a session of its own
# (flow/lib/route_mend.tcl), with the stepping's constraints. In make signoff at cdea527 the
# top's ECO ended its repeater pass with 145 violations in the router's own report through
# three leftover rounds inside the routing session.
# $(1) level, $(2) ECO folder, $(3) tag, $(4) the router's reports of the passes before it
define eco_route_mend
	@echo "stage: route mend of the $(1) ECO ($(3))"
	ROUTE_MEND_TAG=$(3) ROUTE_MEND_REPORTS="$(addprefix $(2)/reports/,$(4))" \
		ROUTE_MEND_SDC=constraints/$(1)/eco_func.sdc DESIGN=$(1) BUILD_DIR=$(2) VIEWS_DIR=$(TOP_ECO) \
		$(OPENROAD) flow/lib/route_mend.tcl 2>&1 | tee $(2)/logs/route_mend_$(3).log \
		| { grep -E '^(route|final)[ :]|ERROR' || true; }
endef

# Run one level's ECO on its routed base database and sign-off's parasitics
# Each mode and corner is timed in a session of its own before the ECO session, after its
# threshold swap, and after the mend of what the swapped layout still misses. With split in
# $(5), the repeater pass runs between the ECO session and the threshold swap.
# $(1) level, $(2) ECO folder, $(3) base folder, $(4) parasitics folder, $(5) split or empty
define eco_stage
	@echo "stage: eco of $(1)"
	@rm -rf $(2)/reports
	@mkdir -p $(2)/logs $(2)/reports
	@date +%s > $(2)/logs/eco_start
	$(call hold_sessions,$(1),$(2),$(3)/final.odb,$(4)/SS.spef,$(4)/FF.spef,before)
	DESIGN=$(1) BUILD_DIR=$(2) BASE_DIR=$(3) PARASITICS_DIR=$(4) $(OPENROAD) flow/$(1)/eco.tcl 2>&1 \
		| tee $(2)/logs/eco.log | { grep -E '^(eco|route|supply check|check_setup)[ :]|ERROR' || true; }
	@test -f $(2)/final.spef
	$(if $(5),$(call eco_split,$(1),$(2)))
	$(call swap_stage,$(1),$(2),SWAP_SDC=constraints/$(1)/eco_func.sdc VIEWS_DIR=$(TOP_ECO))
	$(call hold_sessions,$(1),$(2),$(2)/final.odb,$(2)/final.spef,$(2)/final.spef,swapped)
	MEND_STAGE=swapped DESIGN=$(1) BUILD_DIR=$(2) VIEWS_DIR=$(TOP_ECO) $(OPENROAD) flow/lib/mend.tcl 2>&1 \
		| tee $(2)/logs/mend.log | { grep -E '^(mend|route|supply check|check_setup)[ :]|ERROR' || true; }
	@test -f $(2)/reports/mend_cells.txt
	$(call hold_sessions,$(1),$(2),$(2)/final.odb,$(2)/final.spef,$(2)/final.spef,after)
	@cat $(2)/reports/hold_before_*.summary $(2)/reports/hold_swapped_*.summary $(2)/reports/mend_summary.txt \
		$(2)/reports/hold_after_*.summary >> $(2)/reports/eco_summary.txt
	@seconds=$$(( $$(date +%s) - $$(cat $(2)/logs/eco_start) )); \
	echo "run time with the timing sessions: $$((seconds / 60)) min $$((seconds % 60)) s" | tee -a $(2)/reports/eco_summary.txt
	@echo "eco: $(1) summary in $(2)/reports/eco_summary.txt"
endef

# Second mend on each level's ECO
# Each slew repair of the top's ECO buffers long scan hops after its hold lists were taken:
# in make signoff at 6a88a22 the session after the threshold swap listed scan inputs of
# c2_key_q and key_q at -16.8 ps at FF, and after the mend c2_key_q[11]/SI stood at -18.3 ps
# (runs/closure_eighth_pass.rst). A second mend on lists timed after the first delays those.
# By hand on that run's ECO it added 33 cells and brought hold at FF to -0.6 ps. The column's
# ECO in make signoff at f47e6af ended at -2.2 ps at FF after its mend; by hand, a second mend
# with the mend's rule of the ninth closure pass (flow/lib/eco.tcl) added 4 cells and brought
# it to +2.2 ps.
# $(1) level, $(2) ECO folder
define eco_second_mend
	@echo "stage: second mend of the $(1) ECO"
	MEND_STAGE=after DESIGN=$(1) BUILD_DIR=$(2) VIEWS_DIR=$(TOP_ECO) $(OPENROAD) flow/lib/mend.tcl 2>&1 \
		| tee $(2)/logs/mend_after.log | { grep -E '^(mend|route|supply check|check_setup)[ :]|ERROR' || true; }
	$(call hold_sessions,$(1),$(2),$(2)/final.odb,$(2)/final.spef,$(2)/final.spef,final)
	@cat $(2)/reports/mend_summary.txt $(2)/reports/hold_final_*.summary >> $(2)/reports/eco_summary.txt
	@seconds=$$(( $$(date +%s) - $$(cat $(2)/logs/eco_start) )); \
	echo "run time with the second mend: $$((seconds / 60)) min $$((seconds % 60)) s" | tee -a $(2)/reports/eco_summary.txt
endef

# Last round on the top's ECO: repeaters and a threshold swap after the mends
# The mends repair slew with repair_design, which judges the nets on estimates, and their
# buffers land on timed paths after the threshold swap. In make signoff at bcbf4fa the mend
# took the top's ECO from -0.6 ps to -15.3 ps of setup at SS (the tag regfile 1's read into the
# tag regfile 0's wen_in), and left 30 pins over 110 ps at SS. The repeater pass then runs
# once more on the extracted layout, under names of its own, and the threshold swap after it
# takes the paths that still miss to the faster flavor, with every wire kept. Each mode and
# corner is timed again at the end.
# $(1) level, $(2) ECO folder
define eco_last_round
	@echo "stage: last repeaters of the $(1) ECO"
	SPLIT_TAG=split_last SPLIT_SDC=constraints/$(1)/eco_func.sdc SPLIT_CLOCKS=0 DESIGN=$(1) BUILD_DIR=$(2) \
		VIEWS_DIR=$(TOP_ECO) $(OPENROAD) flow/lib/split.tcl 2>&1 | tee $(2)/logs/split_last.log \
		| { grep -E '^(split|eco|route)[ :]|ERROR' || true; }
	@test -f $(2)/reports/split_last_summary.txt
	@cat $(2)/reports/split_last_summary.txt >> $(2)/reports/eco_summary.txt
	$(call eco_route_mend,$(1),$(2),last,mend_drc.rpt split_last_drc_1.rpt split_last_drc_2.rpt split_last_drc_3.rpt)
	$(call swap_stage,$(1),$(2),SWAP_SDC=constraints/$(1)/eco_func.sdc VIEWS_DIR=$(TOP_ECO),_last)
	$(call hold_sessions,$(1),$(2),$(2)/final.odb,$(2)/final.spef,$(2)/final.spef,last)
	@cat $(2)/reports/hold_last_*.summary >> $(2)/reports/eco_summary.txt
	@seconds=$$(( $$(date +%s) - $$(cat $(2)/logs/eco_start) )); \
	echo "run time with the last round: $$((seconds / 60)) min $$((seconds % 60)) s" | tee -a $(2)/reports/eco_summary.txt
endef

# Column ECO
$(COLUMN_ECO)/eco.stamp: $(COLUMN)/final.odb $(COLUMN_PARASITICS)/SS.spef $(COLUMN_PARASITICS)/FF.spef \
		$(LIB_COMMON) flow/lib/layout.tcl flow/lib/reroute.tcl flow/lib/eco.tcl flow/lib/hold_list.tcl flow/lib/swap.tcl \
		flow/lib/mend.tcl flow/erc_column/setup.tcl flow/erc_column/eco.tcl $(wildcard constraints/erc_column/*.sdc) FORCE
	$(call content_stamp)

$(addprefix $(COLUMN_ECO)/,$(ECO_PRODUCTS)) &: $(COLUMN_ECO)/eco.stamp
	$(call eco_stage,erc_column,$(COLUMN_ECO),$(COLUMN),$(COLUMN_PARASITICS))
	$(call eco_second_mend,erc_column,$(COLUMN_ECO))

$(COLUMN_ECO)/final.gds: $(COLUMN_ECO)/final.def flow/lib/gds.py
	@echo "stage: gds of the erc_column ECO"
	$(PYTHON) flow/lib/gds.py --design erc_column --def $(COLUMN_ECO)/final.def \
		--tech $(KIT)/KLayout/asap7.lyt \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef \
		$(KIT)/lef/fakeregfile_128x64.lef \
		--gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
		--allow-empty 'fakeram_256x128|fakeregfile_128x64' --out $@.tmp 2>&1 | tee $(COLUMN_ECO)/logs/gds.log
	@mv $@.tmp $@

# Column views from the column's ECO database, one session a corner
$(TOP_ECO)/abstract.stamp: $(COLUMN_ECO)/final.odb $(COLUMN_ECO)/final.spef flow/erc_top/abstract.tcl flow/lib/kit.tcl \
		flow/erc_column/setup.tcl constraints/erc_column/func.sdc FORCE
	$(call content_stamp)

$(TOP_ECO)/erc_column_slow.lib $(TOP_ECO)/erc_column.lef &: $(TOP_ECO)/abstract.stamp
	@echo "stage: slow view and abstract of the erc_column ECO"
	@mkdir -p $(TOP_ECO)/logs
	CORNER=slow COLUMN_DB=$(COLUMN_ECO)/final.odb BUILD_DIR=$(TOP_ECO) $(OPENROAD) flow/erc_top/abstract.tcl 2>&1 \
		| tee $(TOP_ECO)/logs/abstract_slow.log | grep -E '^abstract:|ERROR'
	@test -f $(TOP_ECO)/erc_column_slow.lib -a -f $(TOP_ECO)/erc_column.lef

$(TOP_ECO)/erc_column_typical.lib $(TOP_ECO)/erc_column_fast.lib: $(TOP_ECO)/erc_column_%.lib: $(TOP_ECO)/abstract.stamp
	@echo "stage: $* view of the erc_column ECO"
	@mkdir -p $(TOP_ECO)/logs
	CORNER=$* COLUMN_DB=$(COLUMN_ECO)/final.odb BUILD_DIR=$(TOP_ECO) $(OPENROAD) flow/erc_top/abstract.tcl 2>&1 \
		| tee $(TOP_ECO)/logs/abstract_$*.log | grep -E '^abstract:|ERROR'
	@test -f $@

# Transition of each input wire of the column's ECO, for the top ECO's repeater passes
$(TOP_ECO)/erc_column_inputs.stamp: $(COLUMN_ECO)/final.odb $(COLUMN_ECO)/final.spef flow/erc_top/column_inputs.tcl \
		flow/lib/kit.tcl flow/erc_column/setup.tcl constraints/erc_column/func.sdc FORCE
	$(call content_stamp)

$(TOP_ECO)/erc_column_inputs.txt: $(TOP_ECO)/erc_column_inputs.stamp
	@echo "stage: input wires of the erc_column ECO"
	@mkdir -p $(TOP_ECO)/logs
	COLUMN_DB=$(COLUMN_ECO)/final.odb BUILD_DIR=$(TOP_ECO) $(OPENROAD) flow/erc_top/column_inputs.tcl 2>&1 \
		| tee $(TOP_ECO)/logs/column_inputs.log | grep -E '^column inputs:|ERROR'
	@test -f $@

# Top ECO on the column's ECO views
$(TOP_ECO)/eco.stamp: $(TOP)/final.odb $(TOP_PARASITICS)/SS.spef $(TOP_PARASITICS)/FF.spef $(TOP_ECO_VIEWS) \
		$(TOP_ECO)/erc_column_inputs.txt \
		$(LIB_COMMON) flow/lib/layout.tcl flow/lib/reroute.tcl flow/lib/eco.tcl flow/lib/hold_list.tcl flow/lib/swap.tcl \
		flow/lib/mend.tcl flow/lib/split.tcl flow/lib/route_mend.tcl flow/erc_top/setup.tcl flow/erc_top/eco.tcl \
		$(wildcard constraints/erc_top/*.sdc) flow/eco.mk FORCE
	$(call content_stamp)

$(addprefix $(TOP_ECO)/,$(ECO_PRODUCTS)) &: $(TOP_ECO)/eco.stamp
	$(call eco_stage,erc_top,$(TOP_ECO),$(TOP),$(TOP_PARASITICS),split)
	$(call eco_second_mend,erc_top,$(TOP_ECO))
	$(call eco_last_round,erc_top,$(TOP_ECO))

# GDS of the top with the column's ECO GDS read last, as for the base top
$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(TOP_ECO)/erc_column.lef $(COLUMN_ECO)/final.gds flow/lib/gds.py
	@echo "stage: gds of the erc_top ECO"
	$(PYTHON) flow/lib/gds.py --design erc_top --def $(TOP_ECO)/final.def \
		--tech $(KIT)/KLayout/asap7.lyt \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeregfile_128x64.lef \
		$(TOP_ECO)/erc_column.lef \
		--gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
		$(COLUMN_ECO)/final.gds \
		--allow-empty 'fakeram_256x128|fakeregfile_128x64' --out $@.tmp 2>&1 | tee $(TOP_ECO)/logs/gds.log
	@mv $@.tmp $@
