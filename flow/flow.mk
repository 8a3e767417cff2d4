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

# The tree stage's split rounds and the repairs give a different layout at
# another thread count, so the stages run at a fixed one
FLOW_CORES  ?= 8

# Pins and outline of another database (pins_copy.tcl) when PIN_SOURCE_ODB
# is set, on make's command line or in config.mk. This file does not include
# config.mk, so make reads the setting from it alone.
ifeq ($(origin PIN_SOURCE_ODB),undefined)
PIN_SOURCE_ODB := $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(PROJECT_DIR)/flow/config.mk \
    --eval 'pin-source: ; @echo $$(PIN_SOURCE_ODB)' pin-source)
endif
PIN_SOURCE = $(if $(PIN_SOURCE_ODB),PIN_SOURCE_ODB=$(abspath $(PIN_SOURCE_ODB)) FOOTPRINT_TCL=$(PROJECT_DIR)/flow/scripts/pins_copy.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
    PROJECT_DIR=$(PROJECT_DIR) \
    WORK_HOME=$(WORK) \
    NUM_CORES=$(FLOW_CORES) \
    VERILOG_FILES="$(RTL)" $(PIN_SOURCE)

.PHONY: synth floorplan place cts grt route finish eco bumps ci-place floorplan-check place-check FORCE
ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := place
endif

# ============================================================================
# Input stamps
# ============================================================================

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
# Each stamp takes in the one before it.
# Settings given on make's command line count as inputs, but for the
# thread count of the checks, the names of databases that a check reads and
# the sign-off's flags. The flow's thread count counts, since the layout
# depends on it. The pin source counts by its listing, not by its name.
TOOLS     = $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
SETTINGS  = $(filter-out NUM_CORES=% FLOORPLAN_CHECK_ODB=% PLACE_CHECK_ODB=% PIN_SOURCE_ODB=% SIGNOFF_FLAGS=%,$(MAKEOVERRIDES))

SYNTH_INPUTS = $(RTL) \
    $(PROJECT_DIR)/constraints/seimas_fdc.sdc \
    $(PROJECT_DIR)/flow/config.mk

FLOORPLAN_INPUTS = $(STAMPS)/synth \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,floorplan.tcl pins.tcl scan_swap.tcl macro_place.tcl blockages.tcl tapcell.tcl pdn.tcl parasitics.tcl)

PIN_LISTING = $(STAMPS)/pin_source.txt
ifneq ($(PIN_SOURCE_ODB),)
FLOORPLAN_INPUTS += $(PIN_LISTING) $(PROJECT_DIR)/flow/scripts/pins_copy.tcl
endif

PLACE_INPUTS = $(STAMPS)/floorplan \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,scan_stitch.tcl supplies.tcl parasitics.tcl)

CTS_INPUTS = $(STAMPS)/place \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,cts_tree.tcl cts_repair.tcl cts_balance.tcl tree_balance.tcl tree_slew.tcl)

GRT_INPUTS = $(STAMPS)/cts \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,grt_layers.tcl grt_repair.tcl tree_balance.tcl tree_slew.tcl)

ROUTE_INPUTS  = $(STAMPS)/grt
FINISH_INPUTS = $(STAMPS)/route

ECO_INPUTS = $(STAMPS)/finish \
    $(PROJECT_DIR)/flow/scripts/eco.tcl
ECO2_INPUTS = $(STAMPS)/eco

define write_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(1)'; cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(2)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call write_stamp,$(TOOLS) $(DONT_USE) $(SETTINGS) threads=$(FLOW_CORES),$(SYNTH_INPUTS))

# The source's pins are listed on every run, since its date says nothing,
# and the listing is replaced only when it changes
$(PIN_LISTING): FORCE
	@test -n "$(PIN_SOURCE_ODB)" || { echo "flow.mk: PIN_SOURCE_ODB is not set"; exit 1; }
	@mkdir -p $(STAMPS)
	@PIN_SOURCE_ODB=$(abspath $(PIN_SOURCE_ODB)) PIN_LISTING=$@.new \
	    openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/pin_listing.tcl > $@.log 2>&1 || \
	    { tail -5 $@.log; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): pins of $(PIN_SOURCE_ODB) changed"; fi

$(STAMPS)/floorplan: $(STAMPS)/synth $(if $(PIN_SOURCE_ODB),$(PIN_LISTING)) FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(FLOORPLAN_INPUTS))

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(PLACE_INPUTS))

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(CTS_INPUTS))

$(STAMPS)/grt: $(STAMPS)/cts FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(GRT_INPUTS))

$(STAMPS)/route: $(STAMPS)/grt FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(ROUTE_INPUTS))

$(STAMPS)/finish: $(STAMPS)/route FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(FINISH_INPUTS))

$(STAMPS)/eco: $(STAMPS)/finish FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(ECO_INPUTS))

$(STAMPS)/eco2: $(STAMPS)/eco FORCE
	$(call write_stamp,$(DONT_USE) $(SETTINGS),$(ECO2_INPUTS))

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

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts

# Global route is a target of its own, so that congestion can be judged
# before detailed routing starts
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt | $(RESULTS)/4_cts.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route | $(RESULTS)/5_1_grt.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/finish | $(RESULTS)/5_route.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-finish do-gds

# ============================================================================
# ECO
# ============================================================================

# The ECO stage starts from the final database and writes a variant of its
# own (eco). With setup, hold, slew and capacitance met it changes nothing
# and only writes the variant. Its second pass runs the same script again in a new session on the
# first pass's result and writes the variant eco2, which is the layout that
# make signoff signs; where the first pass met them all, the second changes
# nothing. In R16F (revision final) the first pass's fourth round
# left one hold miss of 0.11 ps at an SRAM write-data pin, which its hold
# repair took as mended (3.02 ps) without a buffer on the path, while the
# same repair in a new session on that result put one there (+27.2 ps).
# Revision final takes its pins and outline from revision base's floorplan
# (PIN_SOURCE_ODB in its config.mk), since no later stage moves them; its
# sign-off freezes them against the second pass's database.
ECO_RESULTS  = $(WORK)/results/asap7/seimas_fdc/eco
ECO_ORFS     = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco
ECO2_RESULTS = $(WORK)/results/asap7/seimas_fdc/eco2
ECO2_ORFS    = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco2

eco: $(ECO2_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco | $(RESULTS)/6_final.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_START=$(RESULTS)/6_final.odb
	$(ECO_ORFS) do-6_report do-gds

$(ECO2_RESULTS)/6_final.gds: $(STAMPS)/eco2 | $(ECO_RESULTS)/6_final.gds
	$(ECO2_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_START=$(ECO_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report do-gds

# ============================================================================
# Supply bumps
# ============================================================================

# The IR check's feed points, written into the sign-off configuration
bumps: | $(RESULTS)/2_floorplan.odb
	BUMPS_ODB=$(RESULTS)/2_floorplan.odb BUMPS_TOML=$(PROJECT_DIR)/signoff/seimas_fdc_bumps.toml \
	    openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/bumps.tcl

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
