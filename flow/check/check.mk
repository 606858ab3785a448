# Flat timing and the project's own targets

CHECK_CPUS ?= 12-14
CHECK_OPENROAD := taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -exit -threads 2
CHECK_REVISION ?= base

# Folders of the revision
# The next stepping is the ECO of each level, with its own sign-off run. Its outline is the
# base's, so utilization starts from the base floorplan.
ifeq ($(CHECK_REVISION),next)
CHECK_COLUMN := $(COLUMN_ECO)
CHECK_TOP := $(TOP_ECO)
CHECK_COLUMN_SIGNOFF := build/signoff/erc_column_eco
CHECK_TOP_SIGNOFF := build/signoff/erc_top_eco
CHECK_SUFFIX := _next
else
CHECK_COLUMN := $(COLUMN)
CHECK_TOP := $(TOP)
CHECK_COLUMN_SIGNOFF := build/signoff/erc_column
CHECK_TOP_SIGNOFF := build/signoff/erc_top
CHECK_SUFFIX :=
endif

# Sign-off's netlists and parasitics, or the flow's own with CHECK_INPUTS=flow
CHECK_INPUTS ?= signoff
ifeq ($(CHECK_INPUTS),flow)
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/final.v
CHECK_COLUMN_NETLIST ?= $(CHECK_COLUMN)/final.v
CHECK_TOP_SPEF_SS ?= $(CHECK_TOP)/final.spef
CHECK_TOP_SPEF_FF ?= $(CHECK_TOP)/final.spef
CHECK_COLUMN_SPEF_SS ?= $(CHECK_COLUMN)/final.spef
CHECK_COLUMN_SPEF_FF ?= $(CHECK_COLUMN)/final.spef
else
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_COLUMN_NETLIST ?= $(CHECK_COLUMN_SIGNOFF)/layout/final.v
CHECK_TOP_SPEF_SS ?= $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
CHECK_TOP_SPEF_FF ?= $(CHECK_TOP_SIGNOFF)/parasitics/FF.spef
CHECK_COLUMN_SPEF_SS ?= $(CHECK_COLUMN_SIGNOFF)/parasitics/SS.spef
CHECK_COLUMN_SPEF_FF ?= $(CHECK_COLUMN_SIGNOFF)/parasitics/FF.spef
endif
CHECK_TOP_FINAL_DB ?= $(CHECK_TOP)/final.odb
CHECK_COLUMN_FINAL_DB ?= $(CHECK_COLUMN)/final.odb

FLAT_DIR ?= build/timing/flat$(CHECK_SUFFIX)
TARGETS_DIR ?= build/timing/targets$(CHECK_SUFFIX)

.PHONY: flat-timing targets

# Flat timing, each mode and corner in a session of its own
flat-timing:
	@mkdir -p $(FLAT_DIR)
	OUT_DIR=$(FLAT_DIR) REVISION=$(CHECK_REVISION) CPUS=$(CHECK_CPUS) \
		TOP_NETLIST=$(CHECK_TOP_NETLIST) COLUMN_NETLIST=$(CHECK_COLUMN_NETLIST) \
		TOP_SPEF_SS=$(CHECK_TOP_SPEF_SS) TOP_SPEF_FF=$(CHECK_TOP_SPEF_FF) \
		COLUMN_SPEF_SS=$(CHECK_COLUMN_SPEF_SS) COLUMN_SPEF_FF=$(CHECK_COLUMN_SPEF_FF) \
		flow/sta/flat_timing.sh 2>&1 | tee $(FLAT_DIR).log

# Targets of one level at one corner
# $(1) level, $(2) base build folder, $(3) final database, $(4) corner, $(5) parasitics
define level_targets
	@echo "targets: $(1) at $(4), $(CHECK_REVISION) revision"
	@DESIGN=$(1) BUILD_DIR=$(2) CORNER=$(4) REVISION=$(CHECK_REVISION) OUT_DIR=$(TARGETS_DIR) VIEWS_DIR=$(CHECK_TOP) \
		DATABASE=$(3) FLOORPLAN_DATABASE=$(2)/floorplan.odb SPEF=$(5) \
		timeout 1200 $(CHECK_OPENROAD) flow/check/targets.tcl > $(TARGETS_DIR)/$(1)_$(4).log 2>&1 \
		|| echo "$(1) $(4)" >> $(TARGETS_DIR)/failed
	@grep -E '^(pass|FAIL|report) ' $(TARGETS_DIR)/$(1)_$(4).log || true

endef

targets:
	@rm -rf $(TARGETS_DIR)
	@mkdir -p $(TARGETS_DIR)
	$(call level_targets,erc_column,$(COLUMN),$(CHECK_COLUMN_FINAL_DB),slow,$(CHECK_COLUMN_SPEF_SS))
	$(call level_targets,erc_column,$(COLUMN),$(CHECK_COLUMN_FINAL_DB),fast,$(CHECK_COLUMN_SPEF_FF))
	$(call level_targets,erc_top,$(TOP),$(CHECK_TOP_FINAL_DB),slow,$(CHECK_TOP_SPEF_SS))
	$(call level_targets,erc_top,$(TOP),$(CHECK_TOP_FINAL_DB),fast,$(CHECK_TOP_SPEF_FF))
	@if [ -f $(TARGETS_DIR)/failed ]; then \
		echo "targets: FAIL in $$(tr '\n' ',' < $(TARGETS_DIR)/failed | sed 's/,$$//')"; exit 1; \
	fi
	@echo "targets: pass ($(CHECK_REVISION) revision)"
