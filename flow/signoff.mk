# Sign-off and hand-off

.PHONY: signoff handoff handoff-base handoff-next handoff-check-base handoff-check-next

SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/make

# Build every level on the routed column
# The top's views of the column must come from the column's final database, so each recursive
# make names it. Otherwise the views would be rebuilt from the placed column.
FINAL_MAKE := $(MAKE) --no-print-directory COLUMN_DB=$(COLUMN)/final.odb

# Keep the products of the build steps
# The steps after the builds take these as they are, so a build that failed is not started
# again by a later step's prerequisites.
SIGNOFF_PRODUCTS := $(foreach level,$(COLUMN) $(TOP),$(addprefix $(level)/,synth.v final.odb final.gds \
	final.v final.def final.spef final.sdc)) $(TOP_VIEWS)
KEEP_PRODUCTS := $(addprefix -o ,$(SIGNOFF_PRODUCTS))

# Keep the ECOs' products and the base sign-off parasitics that they start from
ECO_SIGNOFF_PRODUCTS := $(foreach level,$(COLUMN_ECO) $(TOP_ECO),$(addprefix $(level)/,$(ECO_PRODUCTS) final.gds)) \
	$(TOP_ECO_VIEWS) $(foreach folder,$(COLUMN_PARASITICS) $(TOP_PARASITICS),$(folder)/SS.spef $(folder)/FF.spef)
KEEP_ECO_PRODUCTS := $(KEEP_PRODUCTS) $(addprefix -o ,$(ECO_SIGNOFF_PRODUCTS))

# Run one step and record its result
# $(1) step, $(2) command, $(3) "verdict" for a sign-off run, which counts as passed only with
# SIGNOFF PASS. SIGNOFF OPEN is recorded as open, and fails the target like any other miss.
define signoff_step
	@echo "signoff: $(1) started"
	@start=$$SECONDS; \
	if { $(2); } 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; then result=pass; else result=FAIL; fi; \
	if [ "$(3)" = verdict ]; then \
	  detail=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$(1).log | tail -n 1 || true); \
	  case "$$detail" in \
	    "SIGNOFF PASS"*) result=pass ;; \
	    "SIGNOFF OPEN"*) result=open ;; \
	    "") result=FAIL; detail="no verdict line" ;; \
	    *) result=FAIL ;; \
	  esac; \
	elif [ $$result != pass ]; then \
	  detail=$$(grep -v '^\s*$$' $(SIGNOFF_LOGS)/$(1).log | tail -n 1 || true); \
	else \
	  detail=; \
	fi; \
	minutes=$$(( (SECONDS - start + 30) / 60 )); \
	printf '%s\t%s\t%s min\t%s\n' "$(1)" "$$result" "$$minutes" "$$detail" >> $(SIGNOFF_LOGS)/results.tsv; \
	echo "signoff: $(1) $$result after $$minutes min"
endef

# Stop a step whose build did not pass
needs_pass = { grep -q -P '^$(1)\tpass\t' $(SIGNOFF_LOGS)/results.tsv || { echo "not run: $(1) did not pass"; false; }; }

# Build every level, then run both sign-off runs and the project's own checks, first for the
# base revision and then for the next stepping, whose ECOs start from the base databases and
# the base runs' parasitics
# The steps run in two lanes of cores. The builds, the top's sign-off runs and its ECO keep
# the top's cores, and the column's sign-off runs, its ECO and the own checks take the rest,
# so that the column's work overlaps the top's builds. A step waits for the steps whose
# products it reads, and a step whose build failed stops the steps after it.
SIGNOFF_LANE_TOP ?= $(TOP_CPUS)
SIGNOFF_LANE_COLUMN ?= 8-14
SIGNOFF_STEPS := column-final top-final erc_column erc_top column-eco erc_column_eco latency gate-sims \
	flat-timing targets top-eco erc_top_eco flat-timing-next targets-next

.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

on_lane = taskset -c $(SIGNOFF_LANE_$(1))

# Top lane
signoff-step-column-final:
	$(call signoff_step,column-final,$(call on_lane,TOP) $(FINAL_MAKE) column-final)

signoff-step-top-final: signoff-step-column-final
	$(call signoff_step,top-final,$(call needs_pass,column-final) && $(call on_lane,TOP) $(FINAL_MAKE) top-final)

signoff-step-erc_top: signoff-step-top-final
	$(call signoff_step,erc_top,$(call on_lane,TOP) $(SIGNOFF) run signoff/erc_top.toml -j $(SIGNOFF_TOP_JOBS) \
		$(SIGNOFF_FLAGS),verdict)

signoff-step-top-eco: signoff-step-erc_top signoff-step-column-eco
	$(call signoff_step,top-eco,$(call needs_pass,column-eco) && $(call needs_pass,top-final) && \
		$(call on_lane,TOP) $(FINAL_MAKE) $(KEEP_PRODUCTS) top-eco)

signoff-step-erc_top_eco: signoff-step-top-eco
	$(call signoff_step,erc_top_eco,$(call on_lane,TOP) $(SIGNOFF) run signoff/erc_top_eco.toml -j $(SIGNOFF_TOP_JOBS) \
		$(SIGNOFF_FLAGS),verdict)

signoff-step-flat-timing-next: signoff-step-erc_top_eco signoff-step-erc_column_eco
	$(call signoff_step,flat-timing-next,$(call on_lane,TOP) $(FINAL_MAKE) $(KEEP_ECO_PRODUCTS) \
		CHECK_CPUS=$(SIGNOFF_LANE_TOP) CHECK_REVISION=next flat-timing)

signoff-step-targets-next: signoff-step-flat-timing-next
	$(call signoff_step,targets-next,$(call on_lane,TOP) $(FINAL_MAKE) $(KEEP_ECO_PRODUCTS) \
		CHECK_CPUS=$(SIGNOFF_LANE_TOP) CHECK_REVISION=next targets)

# Column lane
signoff-step-erc_column: signoff-step-column-final
	$(call signoff_step,erc_column,$(call on_lane,COLUMN) $(SIGNOFF) run signoff/erc_column.toml -j $(SIGNOFF_JOBS) \
		$(SIGNOFF_FLAGS),verdict)

signoff-step-column-eco: signoff-step-erc_column
	$(call signoff_step,column-eco,$(call needs_pass,column-final) && \
		$(call on_lane,COLUMN) $(FINAL_MAKE) $(KEEP_PRODUCTS) column-eco)

signoff-step-erc_column_eco: signoff-step-column-eco
	$(call signoff_step,erc_column_eco,$(call on_lane,COLUMN) $(SIGNOFF) run signoff/erc_column_eco.toml \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),verdict)

signoff-step-latency: signoff-step-erc_column_eco
	$(call signoff_step,latency,$(call on_lane,COLUMN) $(MAKE) --no-print-directory latency)

signoff-step-gate-sims: signoff-step-latency signoff-step-erc_top
	$(call signoff_step,gate-sims,$(call on_lane,COLUMN) $(FINAL_MAKE) $(KEEP_PRODUCTS) gate-sims)

signoff-step-flat-timing: signoff-step-gate-sims
	$(call signoff_step,flat-timing,$(call on_lane,COLUMN) $(FINAL_MAKE) $(KEEP_PRODUCTS) \
		CHECK_CPUS=$(SIGNOFF_LANE_COLUMN) flat-timing)

signoff-step-targets: signoff-step-flat-timing
	$(call signoff_step,targets,$(call on_lane,COLUMN) $(FINAL_MAKE) $(KEEP_PRODUCTS) \
		CHECK_CPUS=$(SIGNOFF_LANE_COLUMN) targets)

# Run every step, then sum up in the order of the list
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@: > $(SIGNOFF_LOGS)/results.tsv
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory -j 2 $(addprefix signoff-step-,targets-next targets); \
	echo "signoff: every step ended after $$(( (SECONDS - start + 30) / 60 )) min"
	@echo "signoff: summary"
	@for step in $(SIGNOFF_STEPS); do \
	  grep -P "^$$step\t" $(SIGNOFF_LOGS)/results.tsv || printf '%s\tFAIL\t0 min\tnot run\n' $$step; \
	done > $(SIGNOFF_LOGS)/ordered.tsv
	@column -t -s $$'\t' $(SIGNOFF_LOGS)/ordered.tsv | tee $(SIGNOFF_LOGS)/summary.txt
	@passed=$$(grep -c -P '^\S+\tpass\t' $(SIGNOFF_LOGS)/ordered.tsv || true); \
	echo "signoff: $$passed of $(words $(SIGNOFF_STEPS)) steps passed" | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	test $$passed -eq $(words $(SIGNOFF_STEPS))

# Hand-off of both revisions
# The views are taken from the builds as they stand and never rebuilt here, because each
# level's sign-off extraction and verdict belong to exactly those layouts. A missing product
# stops its revision's hand-off, and make signoff builds it.
HANDOFF := build/handoff
HANDOFF_CPUS ?= 12-14
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -exit -threads 1
HANDOFF_STA := taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -exit -threads 1

# Name the views of one revision
# $(1) column folder, $(2) top folder with the column's views, $(3) and $(4) sign-off runs of
# the column and the top, whose extraction gives the parasitics of each corner
handoff_views = \
	$(1)/final.gds:erc_column.gds \
	$(1)/final.v:erc_column.v \
	$(2)/erc_column.lef:erc_column.lef \
	$(2)/erc_column_slow.lib:erc_column_slow.lib \
	$(2)/erc_column_typical.lib:erc_column_typical.lib \
	$(2)/erc_column_fast.lib:erc_column_fast.lib \
	build/signoff/$(3)/parasitics/SS.spef:erc_column_SS.spef \
	build/signoff/$(3)/parasitics/FF.spef:erc_column_FF.spef \
	$(2)/final.gds:erc_top.gds \
	$(2)/final.v:erc_top.v \
	build/signoff/$(4)/parasitics/SS.spef:erc_top_SS.spef \
	build/signoff/$(4)/parasitics/FF.spef:erc_top_FF.spef

HANDOFF_VIEWS_base := $(call handoff_views,$(COLUMN),$(TOP),erc_column,erc_top)
HANDOFF_VIEWS_next := $(call handoff_views,$(COLUMN_ECO),$(TOP_ECO),erc_column_eco,erc_top_eco)

# Pick the constraint files of each revision by their prefix
HANDOFF_CONSTRAINTS_base :=
HANDOFF_CONSTRAINTS_next := eco_

# Name every file of a revision's folder
HANDOFF_LEVELS := erc_column erc_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))
HANDOFF_REPORTS := timing/summary.txt $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach report,setup hold transition, \
	timing/$(level)_$(mode)_$(corner)_$(report).rpt))))
HANDOFF_FILES := $(foreach view,$(HANDOFF_VIEWS_base),$(lastword $(subst :, ,$(view)))) $(HANDOFF_SDC) $(HANDOFF_REPORTS)

# Write one level's constraints in one mode
# The session reads the handed-off netlist and SS parasitics with the repository's SDC, and
# write_sdc keeps the budgets as the sign-off tool's helper resolved them.
# $(1) revision, $(2) level, $(3) mode, $(4) constraints
define handoff_sdc
	@LEVEL=$(2) MODE=$(3) SDC=$(4) NETLIST=$(HANDOFF)/$(1)/$(2).v SPEF=$(HANDOFF)/$(1)/$(2)_SS.spef \
		COLUMN_LEF=$(HANDOFF)/$(1)/erc_column.lef COLUMN_LIB=$(HANDOFF)/$(1)/erc_column_slow.lib \
		OUTPUT=$(HANDOFF)/$(1)/$(2)_$(3).sdc $(HANDOFF_OPENROAD) flow/sta/handoff_sdc.tcl 2>&1 \
		| tee $(HANDOFF)/logs/$(1)/$(2)_$(3)_sdc.log | grep -E '^handoff sdc:|ERROR|Error'

endef

# Time one level in one mode at one corner from the handed-off files alone
# $(1) revision, $(2) level, $(3) mode, $(4) kit corner, $(5) corner of the Liberty views
define handoff_timing
	@LEVEL=$(2) MODE=$(3) CORNER=$(5) NETLIST=$(HANDOFF)/$(1)/$(2).v SPEF=$(HANDOFF)/$(1)/$(2)_$(4).spef \
		SDC=$(HANDOFF)/$(1)/$(2)_$(3).sdc COLUMN_LIB=$(HANDOFF)/$(1)/erc_column_$(5).lib \
		REPORT_PREFIX=$(HANDOFF)/$(1)/timing/$(2)_$(3)_$(4) FIGURES=$(HANDOFF)/logs/$(1)/$(2)_$(3)_$(4).txt \
		$(HANDOFF_STA) flow/sta/handoff_timing.tcl 2>&1 \
		| tee $(HANDOFF)/logs/$(1)/$(2)_$(3)_$(4)_timing.log | grep -E '^handoff timing:|Error'
	@cat $(HANDOFF)/logs/$(1)/$(2)_$(3)_$(4).txt >> $(HANDOFF)/$(1)/timing/summary.txt

endef

# Collect one revision
handoff-base handoff-next: handoff-%:
	@echo "handoff: $* revision"
	@rm -rf $(HANDOFF)/$* $(HANDOFF)/logs/$*

# Stop on a missing product
	@missing=0; \
	for view in $(HANDOFF_VIEWS_$*); do \
	  source=$${view%%:*}; \
	  if [ -s $$source ]; then continue; fi; \
	  missing=$$((missing + 1)); \
	  case $$source in \
	    build/signoff/*) run=$$(echo $$source | cut -d/ -f3); \
	      echo "handoff: $$source is missing, the sign-off extraction of $$run (signoff run signoff/$$run.toml)" ;; \
	    *) echo "handoff: $$source is missing or empty" ;; \
	  esac; \
	done; \
	if [ $$missing -gt 0 ]; then \
	  echo "handoff: FAIL, the $* revision lacks $$missing of its $(words $(HANDOFF_VIEWS_$*)) views, which make signoff builds"; \
	  exit 1; \
	fi
	@mkdir -p $(HANDOFF)/$*/timing $(HANDOFF)/logs/$*

# Copy each view under its hand-off name
	@for view in $(HANDOFF_VIEWS_$*); do \
	  cp $${view%%:*} $(HANDOFF)/$*/$${view##*:}; \
	  echo "handoff: $*/$${view##*:} from $${view%%:*}"; \
	done

# Write the constraints of each level and mode
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
		$(call handoff_sdc,$*,$(level),$(mode),constraints/$(level)/$(HANDOFF_CONSTRAINTS_$*)$(mode).sdc)))

# Time each level, mode and corner
	@echo "level mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps transition_pins clock_nets" \
		> $(HANDOFF)/$*/timing/summary.txt
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
		$(call handoff_timing,$*,$(level),$(mode),SS,slow)$(call handoff_timing,$*,$(level),$(mode),FF,fast)))
	@column -t $(HANDOFF)/$*/timing/summary.txt

# Record the checksums
	@cd $(HANDOFF)/$* && sha256sum $(HANDOFF_FILES) > MANIFEST.sha256 || true
	@echo "handoff: checksums in $(HANDOFF)/$*/MANIFEST.sha256"
	@$(MAKE) --no-print-directory HANDOFF=$(HANDOFF) handoff-check-$*

# Check that every file is there, not empty and listed
handoff-check-base handoff-check-next: handoff-check-%:
	@faults=0; \
	for file in $(HANDOFF_FILES); do \
	  if [ ! -s $(HANDOFF)/$*/$$file ] || ! grep -q "  $$file$$" $(HANDOFF)/$*/MANIFEST.sha256 2>/dev/null; then \
	    echo "handoff: $*/$$file is missing, empty or not listed"; \
	    faults=$$((faults + 1)); \
	  fi; \
	done; \
	if ! (cd $(HANDOFF)/$* && sha256sum --check --quiet MANIFEST.sha256); then faults=$$((faults + 1)); fi; \
	echo "handoff: $$(cat $(HANDOFF)/$*/MANIFEST.sha256 2>/dev/null | wc -l) of $(words $(HANDOFF_FILES)) files listed in $(HANDOFF)/$*, $$faults faults"; \
	test $$faults -eq 0

# Collect both revisions
# The base revision is collected even when the next stepping's products are missing, and the
# target then fails for the next stepping.
handoff:
	@rm -rf $(HANDOFF)
	@failed=; \
	for revision in base next; do \
	  $(MAKE) --no-print-directory HANDOFF=$(HANDOFF) handoff-$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL for the revisions:$$failed"; exit 1; fi; \
	echo "handoff: both revisions in $(HANDOFF)"
