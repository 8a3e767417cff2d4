# ============================================================================
# Makefile  Build, test and sign-off targets of Seimas-FDC
# ============================================================================

PYTHON     ?= python3
NUM_CORES  ?= 4
SIGNOFF_CORES ?= 4
BUILD      := build
SIGNOFF    := signoff/seimas_fdc.toml
BENCHES    := signoff/seimas_fdc.toml

RTL        := $(sort $(wildcard rtl/*.sv))
MODELS     := $(sort $(wildcard tb/models/*.sv))
BENCH      := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))" 2>/dev/null)
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))" 2>/dev/null)

# The RTL-only bench, the first [[extra_bench]] of the sign-off configuration
# that lists the benches
EXTRA      := $(shell $(PYTHON) -c "import tomllib; b = tomllib.load(open('$(BENCHES)', 'rb'))['extra_bench'][0]; print(b['top'], *b['files'])" 2>/dev/null)
EXTRA_RUNS := $(shell $(PYTHON) -c "import tomllib; b = tomllib.load(open('$(BENCHES)', 'rb'))['extra_bench'][0]; print(' '.join(r.replace(' ', ',') for r in b['plusargs']))" 2>/dev/null)

.PHONY: views views-check signoff signoff-revision signoff-base signoff-final eco-final pin-compare bumps-check ir-alignments clock-report scan-check four-state-check help test ci cases cases-check model-check bench design-check early signoff-function clean-bench final-copy

help:
	@echo "make test            what CI runs: lock, design, bench, cases, flow to placement, early sign-off, floorplan check"
	@echo "make bench           build the testbench and the RTL-only bench with Verilator and run every run"
	@echo "make cases           regenerate tests/cases from the reference model"
	@echo "make synth | floorplan | place    flow stages (build/flow)"
	@echo "make signoff         both revisions side by side after base's floorplan, then pin-compare (hours)"
	@echo "make signoff-base    revision base: full rebuild, ECO stage, sign-off and own checks"
	@echo "make signoff-final   revision final: final-copy, then the same in build/final (needs base's signed database)"
	@echo "make eco-final       revision final: final-copy, then the flow to the ECO stage's result in build/final"
	@echo "make pin-compare     pins of the two signed databases, one by one"
	@echo "make ir-alignments   sign-off's IR check at both ends of the range of worst bump alignments"
	@echo "make views           hand-off views of the signed database in build/views/REVISION (base or final), and their check"
	@echo "make final-copy      revision final: a copy of the project in build/final with eco/*.patch applied"

# ============================================================================
# Model and cases
# ============================================================================

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-check:
	$(PYTHON) model/fdc_model.py check

# ============================================================================
# Testbench
# ============================================================================

$(BUILD)/bench/obj/bench: $(RTL) $(MODELS) $(BENCH) design.json
	@mkdir -p $(BUILD)/bench
	verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module seimas_fdc_tb --Mdir $(BUILD)/bench/obj -o bench -j $(NUM_CORES) \
	    $(MODELS) $(RTL) $(BENCH) > $(BUILD)/bench/build.log 2>&1 || { tail -20 $(BUILD)/bench/build.log; exit 1; }

$(BUILD)/bench/extra/bench: $(RTL) $(MODELS) $(wordlist 2, 99, $(EXTRA)) $(BENCHES)
	@mkdir -p $(BUILD)/bench/extra
	verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(firstword $(EXTRA)) --Mdir $(BUILD)/bench/extra -o bench -j $(NUM_CORES) \
	    $(MODELS) $(RTL) $(wordlist 2, 99, $(EXTRA)) > $(BUILD)/bench/extra.log 2>&1 || { tail -20 $(BUILD)/bench/extra.log; exit 1; }

# Each run is BINARY:PLUSARGS, the main bench's runs first
bench: $(BUILD)/bench/obj/bench $(BUILD)/bench/extra/bench
	@status=0; for run in $(BENCH_RUNS:%=obj:%) $(EXTRA_RUNS:%=extra:%); do \
	    binary=$(BUILD)/bench/$${run%%:*}/bench; run=$${run#*:}; \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(BUILD)/bench/$$(echo $$run | tr -c 'A-Za-z0-9=_\n' '_').log; \
	    $$binary $$args +period_ns=0.941 > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then echo "pass  $$args"; \
	    else echo "FAIL  $$args  ($$log)"; status=1; fi; \
	done; exit $$status

clean-bench:
	rm -rf $(BUILD)/bench

# ============================================================================
# Revision final
# ============================================================================

# Revision final is revision base with the patches of eco/ applied in name
# order to a copy of the project, without build/, in build/final. The copy's
# parent is a ceiling for git, so that git apply patches the copy as plain
# files and never takes it for a folder of this repository, whose paths it
# would skip. The copy's build is a link to a folder beside it, which every
# new copy finds again, so that the stages of revision final run again only
# when their inputs change.
FINAL       := $(BUILD)/final
FINAL_BUILD := $(BUILD)/final-build
PATCHES     := $(sort $(wildcard eco/*.patch))

final-copy:
	@test -n "$(PATCHES)" || { echo "final-copy: no patch in eco/"; exit 1; }
	rm -rf $(FINAL)
	mkdir -p $(FINAL)
	tar -c --exclude=./$(BUILD) --exclude=./.git . | tar -x -C $(FINAL)
	@ceiling=$$(cd $(FINAL)/.. && pwd -P); \
	for patch in $(abspath $(PATCHES)); do \
	    (cd $(FINAL) && GIT_CEILING_DIRECTORIES=$$ceiling git apply $$patch) \
	        || { echo "final-copy: $$patch does not apply"; exit 1; }; \
	    echo "final-copy: applied $$patch"; \
	done
	mkdir -p $(FINAL_BUILD)
	ln -s ../$(notdir $(FINAL_BUILD)) $(FINAL)/$(BUILD)

# ============================================================================
# Flow stages
# ============================================================================

include flow/flow.mk

early: place
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_CORES)

# ============================================================================
# Own checks of a netlist (NETLIST= an .odb or .v; default the placed database)
# ============================================================================

NETLIST ?= $(RESULTS)/3_place.odb

scan-check:
	checks/scan_shift_sim $(NETLIST)

four-state-check:
	checks/four_state_sim $(NETLIST)

# ============================================================================
# Sign-off
# ============================================================================

# Both revisions and the comparison of their pins (hours). Revision final
# takes its pins from base's floorplan, so the two revisions are built side
# by side from then on, base at 8 threads and final at 7, each with its log
# in build/logs. Revision final's frozen check reads base's signed database,
# so both sign-offs start only when both ECO stages have ended. Every step
# runs even when one before it fails, and the target fails if any did.
SIGNOFF_LOGS := $(BUILD)/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory floorplan || status=1; \
	echo "signoff: revisions base and final building, logs $(SIGNOFF_LOGS)/signoff-base.log and signoff-final.log"; \
	$(MAKE) --no-print-directory eco > $(SIGNOFF_LOGS)/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-final > $(SIGNOFF_LOGS)/signoff-final.log 2>&1 & final=$$!; \
	wait $$base || status=1; \
	wait $$final || status=1; \
	echo "signoff: revisions base and final in sign-off"; \
	$(MAKE) --no-print-directory signoff-base >> $(SIGNOFF_LOGS)/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-final >> $(SIGNOFF_LOGS)/signoff-final.log 2>&1 & final=$$!; \
	wait $$base || status=1; \
	wait $$final || status=1; \
	for revision in base final; do \
	    grep -E '^(signoff-revision: exit|SIGNOFF (PASS|FAIL|OPEN) )' $(SIGNOFF_LOGS)/signoff-$$revision.log | sed "s/^/$$revision: /"; \
	done; \
	$(MAKE) --no-print-directory pin-compare || status=1; \
	echo "signoff: exit $$status (revision base, revision final, pin comparison)"; \
	exit $$status

# Full rebuild to GDS, the ECO stage, the whole sign-off of the ECO's result
# and the project's own checks, for the revision of this tree. Every step
# runs even when one before it fails, and the target fails if any did. The
# bump list that the sign-off configuration includes must be the one that
# the floorplan gives. SIGNOFF_FLAGS=--record writes the figures of each
# revision to its tree's runs/signoff.csv (revision final's to
# build/final/runs/signoff.csv).
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF)))
SIGNED      := $(ECO2_RESULTS)
OWN         := $(BUILD)/own-checks

signoff-base: signoff-revision

signoff-revision: eco
	@mkdir -p $(OWN); status=0; \
	$(MAKE) --no-print-directory bumps-check || status=1; \
	signoff run $(SIGNOFF) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory ir-alignments || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	checks/scan_shift_sim $(SIGNED)/6_final.odb || status=1; \
	checks/four_state_sim $(SIGNED)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_ODB=$(SIGNED)/6_final.odb || status=1; \
	echo "signoff-revision: exit $$status (sign-off report $(SIGNOFF_OUT), own checks above)"; \
	exit $$status

# Revision final in its copy, with the copy's own settings and sign-off
# configuration. Its sign-off needs revision base's signed database.
eco-final: final-copy
	@test -f $(RESULTS)/2_floorplan.odb || { echo "eco-final: no floorplan of revision base (make floorplan)"; exit 1; }
	$(MAKE) --no-print-directory -C $(FINAL) eco

signoff-final: final-copy
	@test -f $(RESULTS)/2_floorplan.odb || { echo "signoff-final: no floorplan of revision base (make floorplan)"; exit 1; }
	@test -f $(SIGNED)/6_final.odb || { echo "signoff-final: no signed database of revision base (make eco)"; exit 1; }
	$(MAKE) --no-print-directory -C $(FINAL) signoff-revision

# Every pin of revision final must equal revision base's
FINAL_SIGNED := $(FINAL_BUILD)/flow/results/asap7/seimas_fdc/eco2
PIN_REPORT   := $(OWN)/pins_final.txt

pin-compare:
	@mkdir -p $(OWN)
	PIN_BASE=$(SIGNED)/6_final.odb PIN_OTHER=$(FINAL_SIGNED)/6_final.odb PIN_REPORT=$(PIN_REPORT) \
	    openroad -no_init -exit checks/pin_compare.tcl > $(OWN)/pin_compare.log 2>&1 || { tail -5 $(OWN)/pin_compare.log; exit 1; }
	@tail -1 $(PIN_REPORT)

# The IR check at the two ends of the range of bump alignments that leave
# each rail the fewest bumps (review finding DR-19): the sign-off's ir check
# alone, with those bumps in place of the worst alignment's
IR_ALIGNMENTS := low high

ir-alignments: | $(RESULTS)/2_floorplan.odb
	@mkdir -p $(OWN); status=0; \
	for alignment in $(IR_ALIGNMENTS); do \
	    BUMPS_ALIGNMENT=$$alignment BUMPS_ODB=$(RESULTS)/2_floorplan.odb BUMPS_TOML=$(abspath $(OWN))/bumps_$$alignment.toml \
	        openroad -no_init -exit flow/scripts/bumps.tcl > $(OWN)/bumps_$$alignment.log 2>&1 || \
	        { tail -5 $(OWN)/bumps_$$alignment.log; status=1; continue; }; \
	    signoff run $(SIGNOFF) --only ir -D bumps=$(OWN)/bumps_$$alignment.toml -j $(NUM_CORES) \
	        --out $(BUILD)/signoff/ir_$$alignment || status=1; \
	done; \
	echo "ir-alignments: exit $$status"; exit $$status

bumps-check: | $(RESULTS)/2_floorplan.odb
	@mkdir -p $(OWN)
	BUMPS_ODB=$(RESULTS)/2_floorplan.odb BUMPS_TOML=$(abspath $(OWN))/seimas_fdc_bumps.toml \
	    openroad -no_init -exit flow/scripts/bumps.tcl > $(OWN)/bumps.log 2>&1 || { tail -5 $(OWN)/bumps.log; exit 1; }
	@cmp -s $(OWN)/seimas_fdc_bumps.toml signoff/seimas_fdc_bumps.toml || \
	    { echo "bumps-check: signoff/seimas_fdc_bumps.toml is not the floorplan's (make bumps)"; exit 1; }
	@echo "bumps-check: signoff/seimas_fdc_bumps.toml matches the floorplan"

# Insertion delay, skew and clock-pin slew of each clock on the routed layout,
# with sign-off's extracted parasitics, one session for each corner and mode
# The skew and mean insertion targets of core_clk at SS in func
# (specification, section Clocks) and the clock-pin slew limit at every
# corner and mode
CLOCK_CASES        := SS.func TT.func FF.func SS.shift TT.shift FF.shift
CLOCK_SKEW_PS      := 47
CLOCK_INSERTION_PS := 360

clock-report:
	@mkdir -p $(OWN)/clocks; status=0; pids=""; \
	for case in $(CLOCK_CASES); do \
	    corner=$${case%.*}; mode=$${case#*.}; \
	    CLOCK_ODB=$(SIGNED)/6_final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    CLOCK_CORNER=$$corner SIGNOFF_MODE=$$mode CLOCK_REPORT=$(OWN)/clocks/$$case.txt PROJECT_DIR=$(CURDIR) \
	    CLOCK_OVER=$(OWN)/clocks/$$case.over.txt CLOCK_SKEW_PS=$$(test $$case = SS.func && echo $(CLOCK_SKEW_PS)) \
	    CLOCK_INSERTION_PS=$$(test $$case = SS.func && echo $(CLOCK_INSERTION_PS)) \
	    openroad -no_init -exit flow/scripts/clock_report.tcl > $(OWN)/clocks/$$case.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for case in $(CLOCK_CASES); do \
	    test -s $(OWN)/clocks/$$case.txt || { echo "clock-report: no report for $$case ($(OWN)/clocks/$$case.log)"; status=1; continue; }; \
	    cat $(OWN)/clocks/$$case.txt; \
	done; exit $$status

signoff-function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# The sign-off runs go beside the flow, which must run its stages one at a time
test:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory signoff-function > $(BUILD)/signoff-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory cases-check ci-place early; flow=$$?; \
	wait $$function; signoff=$$?; \
	cat $(BUILD)/signoff-function.log; \
	echo "test: flow and checks exit $$flow, sign-off of function exit $$signoff"; \
	test $$flow -eq 0 -a $$signoff -eq 0

ci: test

# ============================================================================
# Hand-off views
# ============================================================================

# Views of a signed database for the chip, in build/views/REVISION. VIEWS_FROM
# is the revision's results folder, by default the one that make signoff signs
# for that revision.
REVISION     ?= base
VIEWS_FROM   ?= $(if $(filter final,$(REVISION)),$(FINAL_SIGNED),$(SIGNED))
VIEWS_DIR    ?= $(BUILD)/views/$(REVISION)
VIEWS_ODB     = $(VIEWS_FROM)/6_final.odb
VIEWS_STEM    = $(VIEWS_DIR)/seimas_fdc
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_FILES    = $(VIEWS_STEM).gds $(VIEWS_STEM).lef $(VIEWS_STEM).v \
    $(VIEW_MODES:%=$(VIEWS_STEM)_%.sdc) $(VIEW_CORNERS:%=$(VIEWS_STEM)_%.spef) $(VIEW_CORNERS:%=$(VIEWS_STEM)_%.lib)

# The outline and pin count of every revision (specification, section
# Floorplan), 243 signal pins and VDD, VSS
VIEWS_DIE_UM := 134.244 173.070
VIEWS_PINS   := 245

VIEW_ENV = FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
    VIEWS_DIE_UM="$(VIEWS_DIE_UM)" VIEWS_PINS=$(VIEWS_PINS)

# $(call view,SETTINGS,LOG,FILES): one session of views.tcl, whose files are
# removed when it fails
define view
	@mkdir -p $(VIEWS_DIR)/logs
	$(1) $(VIEW_ENV) VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	    openroad -no_init -threads 1 -exit flow/scripts/views.tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 || \
	    { rm -f $(3); tail -5 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
endef

views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-check

# The signed database has no rule here, so that views never start the flow
$(VIEWS_STEM).gds: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_FROM)/6_final.gds $@

$(VIEWS_STEM).lef $(VIEWS_STEM).v &: $(VIEWS_ODB) flow/scripts/views.tcl
	$(call view,VIEW=abstract,abstract,$(VIEWS_STEM).lef $(VIEWS_STEM).v)

$(VIEW_CORNERS:%=$(VIEWS_STEM)_%.spef) &: $(VIEWS_ODB) flow/scripts/views.tcl
	$(call view,VIEW=parasitics,parasitics,$(VIEW_CORNERS:%=$(VIEWS_STEM)_%.spef))

$(VIEWS_STEM)_%.sdc: $(VIEW_CORNERS:%=$(VIEWS_STEM)_%.spef) constraints/seimas_fdc.sdc flow/scripts/views.tcl
	$(call view,VIEW=constraints SIGNOFF_MODE=$*,sdc_$*,$@)

$(VIEWS_STEM)_%.lib: $(VIEWS_STEM)_%.spef $(VIEWS_STEM)_func.sdc flow/scripts/views.tcl
	$(call view,VIEW=model VIEWS_CORNER=$*,model_$*,$@)

# The abstract and the models in one session, then the netlist, parasitics
# and constraints of each corner and mode, a corner at a time for each mode
views-check:
	@mkdir -p $(VIEWS_DIR)/logs; status=0; \
	if cmp -s $(VIEWS_FROM)/6_final.gds $(VIEWS_STEM).gds; then \
	    printf "%-4s %-18s %s\n" PASS gds "a copy of $(VIEWS_FROM)/6_final.gds"; \
	else printf "%-4s %-18s %s\n" FAIL gds "not a copy of $(VIEWS_FROM)/6_final.gds"; status=1; fi; \
	VIEWS_CASE=blocks $(VIEW_ENV) openroad -no_init -threads 1 -exit checks/views_check.tcl > $(VIEWS_DIR)/logs/check_blocks.log 2>&1 || status=1; \
	for mode in $(VIEW_MODES); do \
	    pids=""; \
	    for corner in $(VIEW_CORNERS); do \
	        VIEWS_CASE=$$corner.$$mode $(VIEW_ENV) sta -no_init -exit checks/views_check.tcl \
	            > $(VIEWS_DIR)/logs/check_$$corner.$$mode.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for case in blocks $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=%.$(mode))); do \
	    log=$(VIEWS_DIR)/logs/check_$$case.log; \
	    grep -E '^(PASS|FAIL) ' $$log; \
	    grep -q '^views_check: ' $$log || { printf "%-4s %-18s %s\n" FAIL $$case "session ended without a verdict ($$log)"; status=1; }; \
	done; \
	echo "views-check: exit $$status ($(VIEWS_DIR))"; exit $$status
