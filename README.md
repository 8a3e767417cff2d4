# Seimas-FDC

Seimas-FDC is the frequency-domain channel convolver slice of a channel-emulator
ASIC. It applies a time-varying channel of up to 192 complex taps to one
122.88 MS/s I/Q stream by overlap-save, with 1,024-point blocks and a hop of
768 samples. One radix-4 engine runs the tap DFT, the forward FFT, the per-bin
product and the inverse FFT of every block, and the output stage cross-fades
the first 64 samples of each block against the previous block's tail. The
slice is implemented flat as `seimas_fdc` in ASAP7 at 1.0625 GHz with 14 SRAM
macros.

<img src="runs/r26_release/base/layout.png" width="300" alt="Routed layout of revision base">

*Revision base routed (run R26): die 134.244 x 173.070 um, core 129.924 x 168.750 um. From west to east: input column, west strip, twiddle column and set A back to back, engine strip, set B and output column back to back, east strip.*

## Status

**Release 1.2 is commit e0d1b78.** Both revisions give **SIGNOFF PASS** in
the one outline, and every check of the project's own passes, from
`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` with an empty HOME in a
clone of that commit (run R26, `runs/r26_release/record.rst`), and
`make signoff` exited 0. The clone's build folder held the stages of run
R24, which built both revisions from an empty folder at commit c47221d,
from synthesis through detailed route and finish. Their inputs have not
changed since, so R26 ran the ECO stage's two passes, the whole sign-off,
the IR check at both ends of the bump range, the own checks and the pin
comparison.

Run R27 (`runs/r27_clean_signoff/record.rst`) is the same command in a new
clone of commit 500a79b, which changes only the order of the steps of
`make signoff` and their description, with an empty build folder on another machine. It built both revisions
from synthesis, signed both off (27 and 28 checks), passed every own check
and the pin comparison, and `make signoff` exited 0 after 159 minutes.
Every figure of the table below is also R27's, but for the check counts
with `--release`, which R27 did not run, and the model figures.

Release 1.2 changes both revisions in three ways:

- A beat dropped just before a core reset now sets STATUS.TAP_ERROR, and no
  STATUS read returns IDLE with CORE_RESET (interface specification, section
  Registers). Runs `framing` and `ahb` of the testbench check both and fail
  on release 1.1's RTL (`runs/r26_release/tests_old_rtl.txt`).
- The SRAM macros' setup and hold checks take the 10% derate of their
  typical-only view, 55 ps for 50 ps (specification, section Memories).
- The ECO stage also repairs slew and capacitance after detailed routing,
  and takes out balancing buffers of the `core_clk` tree that leave their
  sinks latest (R24 missed the slew limit and R25 the skew target without
  them).

**Release 1.1 is commit 774822e** (run R23, `runs/r23_release/record.rst`),
and **release 1.0 is commit f36cd72** (run R20, `runs/r20_release/record.rst`).

The RTL of revision base was frozen at commit 9c6ba84 and changed twice
since, for R07's setup report and for the two failing runs above
(specification, section RTL freeze). The outline is fixed: core
129.924 x 168.750 um (1.30:1), die 134.244 x 173.070 um (23,234 um2).
Revision base starts at 52.1% utilization. Revision final starts at
58.1% in the same outline, against the 56% that the plan expected,
because the rotator took 5,273 cells, not the 4,000 planned.
Utilization is the cell area of the synthesized netlist over the core
outside the macros. The floorplan follows the data flow: the candidates are
compared in `runs/r10_floorplan_candidates/record.rst`, and the reviews of
the plan and of the clock structure are in `doc/design_review.rst`.

Revision final adds a carrier-offset rotator after the cross-fade
(specification, section Revision final). It is kept as patches in `eco/`,
which `make final-copy` applies to a copy of the project in `build/final`, so
that the files of revision base stay as they are. Its floorplan takes every
pin and the outline from revision base's floorplan, which no later stage of
base changes (`flow/scripts/pins_copy.tcl`), and its sign-off freezes pins,
pin order and outline against base's signed database. `make pin-compare`
finds all 245 pins of the two signed databases equal
(`runs/r26_release/pins_base_final.txt`).

What is closed and what is open:

- Closed in both revisions: every check of the sign-off command, the IR
  check at both ends of the range of worst bump alignments, bumps, scan
  shift, four-state reset, the floorplan check, the pin comparison, and the
  project's clock targets (`make clock-report`): `core_clk` skew, its mean
  insertion and the slew at every pin of the tree, at every corner and mode.
  The views of both revisions (GDS, abstract LEF, netlist, Liberty and SPEF
  at SS, TT and FF, SDC of func and shift) build and read back in R26
  (`make views`, `make views REVISION=final`).
- `signoff run --release` on both configurations in the same clone after
  R26: revision base ended SIGNOFF PASS with 28 checks
  (`runs/r26_release/base/release.txt`), and revision final with 29
  (`runs/r26_release/final/release.txt`), each record check comparing the
  figures with the `runs/signoff.csv` that the recording run wrote.
- Open: nothing in `signoff/pending`. The known weaknesses are listed
  below.

The targets and the measured results of both revisions are given below,
all from run R26 (the recording run of release 1.2) but for the model
figures, which `make model-check` gives, with release 1.1's in brackets
where this release changed them.

| Target                                   | Limit                 | Base (R26)                        | Final (R26)                       |
|------------------------------------------|-----------------------|-----------------------------------|-----------------------------------|
| Sign-off                                 | SIGNOFF PASS          | PASS, 27 checks (28 with `--release`) | PASS, 28 checks (29 with `--release`) |
| `make signoff`, own checks included      | exit 0                | exit 0, both revisions and the pin comparison | the same                  |
| Block period (`bench_block_cycles`)      | at most 4,608 cycles  | 4,407 cycles                      | 4,407 cycles                      |
| Cells                                    | about 46,000 (base)   | 41,916 synthesized, 45,087 placed | 47,189 synthesized, 50,472 placed |
| Starting utilization                     | 52% (base), about 56% (final) | 52.1%             | 58.1% (the rotator took 5,273 cells, not 4,000) |
| Setup at SS, func, routed                | met                   | +11.6 ps (R23: +42.5 ps)    | +21.9 ps (R23: +14.5 ps)    |
| Hold at every corner, routed             | met                   | +3.41 ps (R23: +3.74 ps)     | +4.81 ps (R23: +3.53 ps)     |
| SRAM setup and hold checks, derated 10%  | met                   | setup +522.3 ps (SS), hold +3.41 ps (FF)                     | setup +466.9 ps (SS), hold +5.28 ps (FF)                     |
| Slew, capacitance, fanout                | Liberty and SDC limits | met                              | met                               |
| Scan shift, every chain, final netlist   | pass                  | 8 chains, 6,900 flip-flops, pass | 8 chains, 7,237 flip-flops, pass |
| Four-state reset simulation              | no unknown control output or STATUS bit | 6 of 6 pass     | 6 of 6 pass                       |
| Port skew at the core port registers     | at most 47 ps         | 13.6 ps                           | 17.4 ps                           |
| Clock-pin slew at TT (sign-off)          | at most 60 ps         | 29.6 ps                  | 30.7 ps                  |
| Skew of `core_clk` at SS, func           | at most 47 ps         | 41.5 ps (R23: 36.6 ps)      | 42.0 ps (R23: 38.3 ps)      |
| Mean insertion of `core_clk` at SS, func | at most 360 ps        | 293.5 ps                     | 291.2 ps                     |
| Slew at every clock tree pin, all corners and modes | at most 60 ps | 42.6 ps at SS, none over | 41.8 ps at SS, none over |
| Balancing and hold buffers (tree, global route) | \-             | 224, 2 taken out by the ECO stage; 2,745 and 26, 9 more in the ECO stage | 268, 2 taken out; 2,958 and 12, 5 more in the ECO stage |
| Static IR drop per rail, sign-off's bumps | at most 3%           | 1.48% VDD, 1.67% VSS (estimate)            | 1.48% VDD, 1.73% VSS (estimate)            |
| Static IR drop, ends of the bump range   | at most 3%            | 1.69% VDD, 1.69% VSS (high end)       | 1.76% VDD, 1.66% VSS (high end)       |
| DRC, LVS, routing                        | clean                 | clean, no router violation        | clean, no router violation        |
| Pins, pin order and outline              | those of base         | \-                             | equal (frozen check, 245 of 245 pins by `make pin-compare`) |
| Die area                                 | at most 23,234 um2    | 23,234 um2                        | 23,234 um2                        |
| Outline aspect ratio                     | at most 1.3:1         | core 129.924 x 168.750 um, 1.299:1 | the same                         |
| Macro joints                             | at least 0.048 um     | 9 joints at 0.048 um              | 9 joints at 0.048 um              |
| SLVT share of cells                      | at most 32%           | 5.5% (2,482 of 45,087)                     | 4.6% (2,327 of 50,472)                     |
| Routing layers                           | signals M1 to M7      | M2 to M7 used, none above         | M2 to M7 used, none above         |
| Coverage, lines and branches             | at least 90%          | 99.8%, 99.7%                      | 99.8%, 99.7%                      |
| Mutants caught, all and control          | 26 of 30, 14 of 20    | 30 of 30, 20 of 20                      | 30 of 30, 20 of 20                      |
| Power, workload                          | \-                    | 101.0 mW (estimate)         | 101.8 mW (estimate)         |
| Cell area, wire length                   | \-                    | 6,982.5 um2, 322,023 um                     | 7,725.4 um2, 364,368 um                     |
| Output SNR, model, noise at -12 dBFS     | \-                    | 59.5 dB                           | \-                                |
| Rotator SNR and largest spur, model      | at least 65 dB, at most -68 dBc | \-                     | 65.17 dB, -68.32 dBc (33 steps)   |

The "R23" figures in brackets are release 1.1's. Figures through the SRAM
macros (timing, power, IR drop) rest on their typical-only Liberty and the
specification's macro power, so they are estimates.

## Known weaknesses

- Both revisions of this release were built twice from an empty folder,
  on two machines: R24 to finish, with R26's ECO stage and sign-off on its
  databases, and R27 from synthesis to sign-off. The two were compared by
  the sign-off figures, the ECO stage's rounds, the report excerpts
  of `runs/r26_release` and the pixels of the layout pictures, all equal. Their
  databases were not compared byte by byte, as they were in the repeat
  build of release 1.1 (`runs/r21_repeat/record.rst`). The flow keeps a
  fixed thread count (`FLOW_CORES` in `flow/flow.mk`, 8 for revision base
  and 7 for revision final). Detailed routing and the ECO stage have not
  been compared at two thread counts.
- The clock tree's settings were set from the tree-stage and global-route
  readings of R21 and not varied further. The tree stage balances on
  placement estimates, and routed, base's spread rose from 36.7 ps to
  49.6 ps (R25). The ECO stage now takes out the balancing buffers that
  leave their sinks latest (two in base, two in final), which brought the
  spread to 41.5 ps and 42.0 ps at SS.
- Setup at SS has less room than in release 1.1 (+11.6 ps in base against
  +42.5 ps), and hold at FF is +3.41 ps in base, on an SRAM write-data pin
  with its derated 55 ps hold check. The worst setup path of base runs from
  the tap stage's set index to the enable of a clock gate copy in the
  sequencer (`runs/r26_release/base/worst_setup_func_SS.txt`).
- The fabric side ignores tap-error toggle edges for a fixed window around
  the end of a core reset, which covers the toggle's clear for a `core_clk`
  period of up to two `fab_clk` periods. The testbench runs at the rated
  clocks only. A probe at other core periods (`runs/r26_release/period_probe.txt`)
  passed run `framing` at 0.5 ns and 3.125 ns, but run `ahb` fails from
  3.0 ns, because its new STATUS check makes a fixed 24 reads, whose last
  falls before the slower release has been seen.
- The trunk's nets carry a rule of double spacing on M5 to M7, but the
  sign-off holds nets with a non-default rule to the LEF's spacing, not to
  the rule's, and no own check measures the spacing that the router gave
  them.
- The SRAM's lead of 10 ps is counted from the latest register, not from
  the registers that drive each SRAM, so it does not cover the SRAM's hold
  requirement at FF (`doc/design_review.rst`, DR-25). Hold repair puts
  delay cells on the SRAM inputs, among the 2,745 hold buffers of base and
  the 2,958 of final at the tree stage in R24.
- Two detailed routes of this design at once take about 35 GB of the
  machine's 47 GB, and two ECO stages about 38 GB. In R23 a third build run
  beside them lost its detailed route to the OOM killer.
- The IR drop is judged at the sign-off's alignment and at both ends of the
  range of alignments with the fewest bumps (`make ir-alignments`); the
  offsets between them have not been run, and the high end gives more drop
  (1.76% at most in R26) than the sign-off's alignment.
- The ECO stage's detailed route stops on a pin without an access point
  (DRT-1231) in both revisions and runs again after destroying the wires
  around it (R24 to R26).
- The pins of revision base are R11's, and five scan pins stand one M4 track
  east of the freeze plan's (`runs/r11_base_signoff/pins_r07_r11.txt`).
- The global-route stage's last legalization, after the hold repair, moved
  cells by 1,767 um in all in R11 and 3,612 um on R12's placement (R14),
  where it left setup 250 ps worse than its own repair had.
- One of the 30 mutants, an inverted condition in the shift update of the
  egress block queue, shows at the ports only after `scan_en` has been 1 at
  a `core_clk` edge. Only the RTL-only bench `seimas_fdc_scan_tb` catches
  it, so the testbench alone catches 29 of 30, which is the figure at a
  release. That bench is an `[[extra_bench]]` of the sign-off and cannot run
  at gate level, where `scan_en` shifts the chains, and its run leaves the
  samples inside the egress at the pulse (at most 13) unchecked. An inverted
  clock into one clock gate of the sequencer is visible to timing only.
- The scan shift check takes the expected chain order from the same netlist
  unless it is given a listing from an earlier run.
- In shift mode OpenSTA passes no rising edge through a clock gate whose
  test enable is held at 1, so `clock-report` leaves those sinks out of
  shift-mode latency and skew and counts them (6,177 of 6,714 `core_clk`
  sinks in R26's base); sign-off times them.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off: only
its SIGNOFF PASS signs a revision off), OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, OpenROAD, Verilator, KLayout and Python 3 with NumPy. It
uses the ASAP7 kit as installed with the flow and copies none of its files.

## Test

The test command, which CI runs through `.ci/run`, is

    make test

It checks the committed test cases against their generator, runs `signoff`
on the lock, the design description, the testbench, coverage and mutants, takes the design
through synthesis, floorplan and placement, runs `signoff run --early` on the
placed database, and holds the placed design to the floorplan and scan
targets (`checks/floorplan_check.tcl`, `checks/place_check.tcl`). `make help`
lists the other targets. `make signoff` builds the floorplan of revision
base, then builds both revisions side by side to the ECO stage's result
(`make eco` and `make eco-final`), then signs off both side by side (`make
signoff-base` and `make signoff-final`, with the logs of each revision in
`build/logs`), and then compares the pins of the two signed databases
(`make pin-compare`, which writes `build/own-checks/pins_final.txt`).
Revision final's sign-off reads revision base's signed database, so it
starts only when both ECO stages have ended. For each revision it rebuilds the design
to GDS, runs the ECO stage on the routed database, and runs the whole
sign-off on the ECO stage's result and the project's own checks. The ECO stage repairs slew,
capacitance, setup and hold in rounds, and takes out balancing buffers of the
`core_clk` tree that leave their sinks latest, each round rerouting what it
changed and timing the next fix with an OpenRCX extraction of the patched
layout. It stops when all of these are met or a round gains nothing (its table is
`build/flow/reports/asap7/seimas_fdc/eco/eco_rounds.txt`), and then runs once
more in a new session on its own result (variant `eco2`, whose table is in
`reports/asap7/seimas_fdc/eco2`); the second pass's layout is what the
sign-off signs. `SIGNOFF_FLAGS=--record` writes the figures of both
revisions (`runs/signoff.csv`, and `build/final/runs/signoff.csv` for
revision final). The own checks
are the bump list against the floorplan (`bumps-check`), the sign-off's IR
check at both ends of the range of worst bump alignments
(`ir-alignments`), insertion delay,
skew and clock-pin slew of each clock at SS, TT and FF in both modes
(`clock-report`, which fails above 47 ps of `core_clk` skew or 360 ps of its
mean insertion at SS in func, or above 60 ps of slew at any pin of a tree), scan shift through every chain, a
four-state reset simulation, and the floorplan check on the signed database
(starting utilization, outline, macro orientation and gaps, pin edges and
layers, full scan, supply and routing layers, SLVT share). Every step runs
even when one before it fails, and the target fails if any did. It takes
hours and runs outside CI.

Revision final is built in its copy, `build/final`, whose own Makefile and
flow settings come from `eco/rotator_flow.patch`: the pins and outline of
revision base's floorplan (`PIN_SOURCE_ODB`, read by
`flow/scripts/pins_copy.tcl`), a starting utilization target of 57.9% for the floorplan check (58.1% in R26), 7 threads
for the flow (`FLOW_CORES`), and the
sign-off configuration `signoff/seimas_fdc_final.toml`, which adds the frozen
pins, pin order and outline to the copy's configuration and is run from the
copy's root. The copy's `build` is a link to `build/final-build`, so its
stages run again only when their inputs change, and the floorplan of final
runs again when the pins of its source change. `checks/pin_compare.tcl` lists the pins of two
databases and fails on any difference. `make views` writes the hand-off views
of the signed database (GDS, abstract LEF, netlist, Liberty models and SPEF at
SS, TT and FF, SDC of func and shift) to `build/views/base` and reads each back
with `checks/views_check.tcl`. `make views REVISION=final` builds the views of
revision final's signed database in `build/views/final`, and `VIEWS_FROM`
names another results folder. The integration notes describe the views.

## Contents

| Path          | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog of the slice, one module per file                 |
| `tb/`         | top-level testbench `seimas_fdc_tb`, RTL-only bench `seimas_fdc_scan_tb` and macro models |
| `model/`      | bit-exact reference model and case generator                    |
| `tests/`      | generated cases and unit benches                                |
| `constraints/`| SDC of modes func and shift                                     |
| `flow/`       | flow settings, the project's floorplan, grid and scan hooks, and the views script |
| `checks/`     | the project's own checks                                        |
| `signoff/`    | sign-off configuration, locked limits and open items            |
| `doc/`        | specification, interface, integration notes and review          |
| `eco/`        | patches from revision base to revision final, its flow settings included |
| `runs/`       | run table and records                                           |
