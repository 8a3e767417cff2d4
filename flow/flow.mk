# ============================================================================
# flow.mk  Stage targets of the seimas_fdc implementation flow
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME   ?= /opt/orfs/flow
WORK        ?= $(PROJECT_DIR)/build/flow
NUM_CORES   ?= 4
RTL         ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

RESULTS = $(WORK)/results/asap7/seimas_fdc/base
LOGS    = $(WORK)/logs/asap7/seimas_fdc/base
STAMPS  = $(WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
    PROJECT_DIR=$(PROJECT_DIR) \
    WORK_HOME=$(WORK) \
    NUM_CORES=$(NUM_CORES) \
    VERILOG_FILES="$(RTL)"

.PHONY: synth floorplan place ci-place floorplan-check place-check FORCE
ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := place
endif

# ============================================================================
# Input stamps
# ============================================================================

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
# Each stamp takes in the one before it.
# Settings given on make's command line count as inputs, but for the thread
# count and the names of databases that a check reads.
TOOLS     = $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
SETTINGS  = $(filter-out NUM_CORES=% FLOORPLAN_CHECK_ODB=% PLACE_CHECK_ODB=%,$(MAKEOVERRIDES))

SYNTH_INPUTS = $(RTL) \
    $(PROJECT_DIR)/constraints/seimas_fdc.sdc \
    $(PROJECT_DIR)/flow/config.mk

FLOORPLAN_INPUTS = $(STAMPS)/synth \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,floorplan.tcl pins.tcl scan_swap.tcl macro_place.tcl blockages.tcl tapcell.tcl pdn.tcl parasitics.tcl)

PLACE_INPUTS = $(STAMPS)/floorplan \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,scan_stitch.tcl supplies.tcl parasitics.tcl)

define write_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(1)'; cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(2)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call write_stamp,$(TOOLS) $(DONT_USE) $(SETTINGS),$(SYNTH_INPUTS))

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(FLOORPLAN_INPUTS))

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(PLACE_INPUTS))

FORCE:

# ============================================================================
# Stages
# ============================================================================

# Each stage starts from the database that the previous one saved
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	@test -n "$(RTL)" || { echo "flow.mk: no RTL (rtl/*.sv)"; exit 1; }
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(RESULTS)/1_synth.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place

# ============================================================================
# Checks
# ============================================================================

# Sessions run in the flow's own environment (ORFS 'run'), on the saved database
CHECK = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run

floorplan-check: place
	$(CHECK) RUN_SCRIPT=$(PROJECT_DIR)/checks/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check

place-check: place
	$(CHECK) RUN_SCRIPT=$(PROJECT_DIR)/checks/place_check.tcl RUN_LOG_NAME_STEM=place_check_func SIGNOFF_MODE=func
	$(CHECK) RUN_SCRIPT=$(PROJECT_DIR)/checks/place_check.tcl RUN_LOG_NAME_STEM=place_check_shift SIGNOFF_MODE=shift

ci-place: place-check floorplan-check
