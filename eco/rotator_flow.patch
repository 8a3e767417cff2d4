diff --git a/Makefile b/Makefile
index 6dcb94e..2cb9730 100644
--- a/Makefile
+++ b/Makefile
@@ -6,9 +6,12 @@ PYTHON     ?= python3
 NUM_CORES  ?= 4
 SIGNOFF_CORES ?= 4
 BUILD      := build
-SIGNOFF    := signoff/seimas_fdc.toml
+SIGNOFF    := signoff/seimas_fdc_final.toml
 BENCHES    := signoff/seimas_fdc.toml
 
+# Revision final's layout is built at 7 threads, beside revision base's at 8
+FLOW_CORES := 7
+
 RTL        := $(sort $(wildcard rtl/*.sv))
 MODELS     := $(sort $(wildcard tb/models/*.sv))
 BENCH      := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))" 2>/dev/null)
diff --git a/flow/config.mk b/flow/config.mk
index 2e5089e..e1426a9 100644
--- a/flow/config.mk
+++ b/flow/config.mk
@@ -51,11 +51,16 @@ export ABC_CLOCK_PERIOD_IN_PS  = 941
 # Floorplan
 # ============================================================================
 
-# Standard-cell area of the synthesized netlist over the core outside the macros
-export FLOORPLAN_UTILIZATION   ?= 52
+# Standard-cell area of the synthesized netlist over the core outside the
+# macros, for revision final's netlist in revision base's outline
+export FLOORPLAN_UTILIZATION   ?= 57.9
 export FLOORPLAN_ASPECT_MAX     = 1.30
 export PRE_FLOORPLAN_TCL        = $(FLOW_SCRIPTS)/floorplan.tcl
-export FOOTPRINT_TCL            = $(FLOW_SCRIPTS)/pins.tcl
+
+# Pins and outline are those of revision base, which its floorplan stage
+# places and no later stage moves, from its build folder beside this copy
+export PIN_SOURCE_ODB          ?= $(PROJECT_DIR)/../flow/results/asap7/seimas_fdc/base/2_floorplan.odb
+export FOOTPRINT_TCL            = $(FLOW_SCRIPTS)/pins_copy.tcl
 export POST_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/scan_swap.tcl
 export MACRO_PLACEMENT_TCL      = $(FLOW_SCRIPTS)/macro_place.tcl
 export POST_MACRO_PLACE_TCL     = $(FLOW_SCRIPTS)/blockages.tcl
