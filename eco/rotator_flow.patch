diff --git a/Makefile b/Makefile
index 269cfdb..e58ec55 100644
--- a/Makefile
+++ b/Makefile
@@ -6,7 +6,7 @@ PYTHON     ?= python3
 NUM_CORES  ?= 4
 SIGNOFF_CORES ?= 4
 BUILD      := build
-SIGNOFF    := signoff/seimas_fdc.toml
+SIGNOFF    := signoff/seimas_fdc_final.toml
 BENCHES    := signoff/seimas_fdc.toml
 
 RTL        := $(sort $(wildcard rtl/*.sv))
diff --git a/flow/config.mk b/flow/config.mk
index 2e5089e..e54706f 100644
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
+# Pins and outline are those of revision base's signed database, beside
+# this copy in the build folder
+export PIN_SOURCE_ODB          ?= $(PROJECT_DIR)/../flow/results/asap7/seimas_fdc/eco/6_final.odb
+export FOOTPRINT_TCL            = $(FLOW_SCRIPTS)/pins_copy.tcl
 export POST_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/scan_swap.tcl
 export MACRO_PLACEMENT_TCL      = $(FLOW_SCRIPTS)/macro_place.tcl
 export POST_MACRO_PLACE_TCL     = $(FLOW_SCRIPTS)/blockages.tcl
