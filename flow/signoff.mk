# Sign-off and hand-off

.PHONY: signoff handoff

SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/make
HANDOFF := build/handoff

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
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@: > $(SIGNOFF_LOGS)/results.tsv
	$(call signoff_step,column-final,$(FINAL_MAKE) column-final)
	$(call signoff_step,top-final,$(call needs_pass,column-final) && $(FINAL_MAKE) top-final)
	$(call signoff_step,erc_column,$(SIGNOFF) run signoff/erc_column.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),verdict)
	$(call signoff_step,erc_top,$(SIGNOFF) run signoff/erc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),verdict)
	$(call signoff_step,gate-sims,$(FINAL_MAKE) $(KEEP_PRODUCTS) gate-sims)
	$(call signoff_step,flat-timing,$(FINAL_MAKE) $(KEEP_PRODUCTS) flat-timing)
	$(call signoff_step,targets,$(FINAL_MAKE) $(KEEP_PRODUCTS) targets)
	$(call signoff_step,latency,$(MAKE) --no-print-directory latency)
	$(call signoff_step,column-eco,$(call needs_pass,column-final) && $(FINAL_MAKE) $(KEEP_PRODUCTS) column-eco)
	$(call signoff_step,top-eco,$(call needs_pass,column-eco) && $(call needs_pass,top-final) && \
		$(FINAL_MAKE) $(KEEP_PRODUCTS) top-eco)
	$(call signoff_step,erc_column_eco,$(SIGNOFF) run signoff/erc_column_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),verdict)
	$(call signoff_step,erc_top_eco,$(SIGNOFF) run signoff/erc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),verdict)
	$(call signoff_step,flat-timing-next,$(FINAL_MAKE) $(KEEP_ECO_PRODUCTS) CHECK_REVISION=next flat-timing)
	$(call signoff_step,targets-next,$(FINAL_MAKE) $(KEEP_ECO_PRODUCTS) CHECK_REVISION=next targets)
	@echo "signoff: summary"
	@column -t -s $$'\t' $(SIGNOFF_LOGS)/results.tsv | tee $(SIGNOFF_LOGS)/summary.txt
	@passed=$$(grep -c -P '^\S+\tpass\t' $(SIGNOFF_LOGS)/results.tsv || true); \
	total=$$(wc -l < $(SIGNOFF_LOGS)/results.tsv); \
	echo "signoff: $$passed of $$total steps passed" | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	test $$passed -eq $$total

# Name the hand-off views
# Each level's GDS, netlist, parasitics and constraints, and the column's abstract and timing
# views as the top was built with them.
HANDOFF_VIEWS := \
	$(COLUMN)/final.gds:erc_column.gds \
	$(COLUMN)/final.v:erc_column.v \
	$(COLUMN)/final.spef:erc_column.spef \
	$(COLUMN)/final.sdc:erc_column.sdc \
	$(TOP)/erc_column.lef:erc_column.lef \
	$(TOP)/erc_column_slow.lib:erc_column_slow.lib \
	$(TOP)/erc_column_typical.lib:erc_column_typical.lib \
	$(TOP)/erc_column_fast.lib:erc_column_fast.lib \
	$(TOP)/final.gds:erc_top.gds \
	$(TOP)/final.v:erc_top.v \
	$(TOP)/final.spef:erc_top.spef \
	$(TOP)/final.sdc:erc_top.sdc

handoff_source = $(firstword $(subst :, ,$(1)))
handoff_name = $(lastword $(subst :, ,$(1)))

handoff:
	@echo "handoff: building the views"
	$(FINAL_MAKE) $(foreach view,$(HANDOFF_VIEWS),$(call handoff_source,$(view)))
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
# Copy each view under its hand-off name
	@for view in $(HANDOFF_VIEWS); do \
	  if [ -s $${view%%:*} ]; then cp $${view%%:*} $(HANDOFF)/$${view##*:}; echo "handoff: $${view##*:} from $${view%%:*}"; fi; \
	done
# Record the checksums
	@cd $(HANDOFF) && sha256sum $(foreach view,$(HANDOFF_VIEWS),$(call handoff_name,$(view))) 2>/dev/null > MANIFEST.sha256 || true
	@echo "handoff: checksums in $(HANDOFF)/MANIFEST.sha256"
# Check that every view is there, not empty and listed
	@missing=0; \
	for view in $(foreach view,$(HANDOFF_VIEWS),$(call handoff_name,$(view))); do \
	  if [ ! -s $(HANDOFF)/$$view ] || ! grep -q "  $$view$$" $(HANDOFF)/MANIFEST.sha256; then \
	    echo "handoff: $$view is missing or empty"; \
	    missing=$$((missing + 1)); \
	  fi; \
	done; \
	if ! (cd $(HANDOFF) && sha256sum --check --quiet MANIFEST.sha256); then missing=$$((missing + 1)); fi; \
	echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) of $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), $$missing missing"; \
	test $$missing -eq 0
