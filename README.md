# Seimas-FDC

Seimas-FDC is the frequency-domain channel convolver slice of a channel-emulator
ASIC. It applies a time-varying channel of up to 192 complex taps to one
122.88 MS/s I/Q stream by overlap-save, with 1,024-point blocks and a hop of
768 samples. One radix-4 engine runs the tap DFT, the forward FFT, the per-bin
product and the inverse FFT of every block, and the output stage cross-fades
the first 64 samples of each block against the previous block's tail. The
slice is implemented flat as `seimas_fdc` in ASAP7 at 1.0625 GHz with 14 SRAM
macros.

<img src="runs/r20_release/base/layout.png" width="300" alt="Routed layout of revision base">

*Revision base routed (run R20): die 134.244 x 173.070 um, core 129.924 x 168.750 um. From west to east: input column, west strip, twiddle column and set A back to back, engine strip, set B and output column back to back, east strip.*

## Status

**Release 1.0 is commit f36cd72.** Both revisions give **SIGNOFF PASS** in
the one outline from one `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`
with an empty HOME in a clean clone of that commit, whose `build/` was an
empty folder (run R20, `runs/r20_release/record.rst`). Every stage of both
revisions ran once, base at 8 threads and final at 7, side by side from
base's floorplan on, in 2 hours 53 minutes. The run signed off both
revisions, ran the IR check at both ends of the bump range and the own
checks on both, and compared their pins. The earlier recording runs R17
(commit b9c1e09) and R18 (commit 84e91f4) signed off the same RTL with the
tree stage before its drivers were sized against the slew limit
(`runs/r20_tree_slew/record.rst`); the tree stage does not repeat exactly
from the same placed database, so each rebuild gives a new layout.

The RTL of revision base was frozen at commit 9c6ba84 and changed once since,
for R07's setup report (specification, section RTL freeze). The outline is
fixed: core 129.924 x 168.750 um (1.30:1), die 134.244 x 173.070 um
(23,234 um2). Revision base starts at 52% utilization (52.1% with that
change) and revision final at 57.9% in the same outline (specification,
section Floorplan: the cell area of the synthesized netlist over the core
outside the macros). The floorplan follows the data flow: the candidates are
compared in `runs/r10_floorplan_candidates/record.rst`, and the review of
the plan is in `doc/design_review.rst`.

Revision final adds a carrier-offset rotator after the cross-fade
(specification, section Revision final). It is kept as patches in `eco/`,
which `make final-copy` applies to a copy of the project in `build/final`, so
that the files of revision base stay as they are. Its floorplan takes every
pin and the outline from revision base's floorplan, which no later stage of
base changes (`flow/scripts/pins_copy.tcl`), and its sign-off freezes pins,
pin order and outline against base's signed database. `make pin-compare`
finds all 245 pins of the two signed databases equal
(`runs/r20_release/pins_base_final.txt`).

What is closed and what is open:

- Closed in both revisions: every check of the sign-off command, the IR
  check at both ends of the range of worst bump alignments, bumps, scan
  shift, four-state reset, the floorplan check and the pin comparison.
  The views of both revisions (GDS, abstract LEF, netlist, Liberty and SPEF
  at SS, TT and FF, SDC of func and shift) build and read back in R20
  (`make views`, `make views REVISION=final`).
- Closed in revision base: the slew limit of 60 ps at every pin of the
  clock tree, at every corner and mode (47.9 ps at SS), met by the tree.
- Open, in `signoff/pending`: the project's own clock targets
  (`clock-report`). The `core_clk` skew is 89.8 ps at SS in base and
  133.7 ps in final against 47 ps. In revision final, tree pins in the
  full north of the west strip and on two long leaf nets are above 60 ps
  (113.8 ps at 8 pins at SS, 5 at TT, 4 at FF); every flip-flop and SRAM
  clock pin is under 60 ps. Revision final is signed off by the command but
  does not meet this limit of the specification. The trees tried for base
  (R10 to R13, R18, R20) and the changes of the tree stage for final (R19a
  to R19c, R20) are recorded in `runs/` with their figures and causes.
  The sign-off's own clock-pin slew (at TT) and port skew pass in both
  revisions.
- `signoff run --release` on both configurations in the same clone after
  R20: revision base ended SIGNOFF PASS with 28 checks
  (`runs/r20_release/base/release.txt`), and revision final with 29
  (`runs/r20_release/final/release.txt`). The own clock
  targets stay open in `signoff/pending`, as rows of the project's own that
  the command does not judge.

The targets and the measured results of both revisions are given below,
all from run R20 (the recording run of release 1.0) but for the model
figures, which `make model-check` gives.

| Target                                   | Limit                 | Base (R20)                        | Final (R20)                       |
|------------------------------------------|-----------------------|-----------------------------------|-----------------------------------|
| Sign-off                                 | SIGNOFF PASS          | PASS, 27 checks (28 with `--release`) | PASS, 28 checks (29 with `--release`) |
| Block period (`bench_block_cycles`)      | at most 4,608 cycles  | 4,407 cycles                      | 4,407 cycles                      |
| Cells                                    | about 46,000 (base)   | 41,997 synthesized, 48,121 placed | 46,932 synthesized, 53,005 placed |
| Starting utilization                     | 52% (base), about 56% (final) | 52.1%                     | 57.9%                             |
| Setup at SS, func, routed                | met                   | +32.0 ps (+25.9 ps before the ECO stage) | +7.1 ps (-46.6 ps before)   |
| Hold at every corner, routed             | met                   | +2.46 ps (-5.2 ps before the ECO stage) | +0.88 ps (-28.6 ps before)  |
| Slew, capacitance, fanout                | Liberty and SDC limits | met                              | met                               |
| Scan shift, every chain, final netlist   | pass                  | 8 chains, 6,894 flip-flops, pass  | 8 chains, 7,231 flip-flops, pass  |
| Four-state reset simulation              | no unknown control output | 5 of 5 pass                   | 5 of 5 pass                       |
| Port skew at the core port registers     | at most 47 ps         | 15.9 ps at SS                     | 38.1 ps at SS                     |
| Clock-pin slew at TT (sign-off)          | at most 60 ps         | 32.0 ps                           | 38.2 ps                           |
| Skew of `core_clk` at SS, func           | at most 47 ps         | 89.8 ps (missed, pending)         | 133.7 ps (missed, pending)        |
| Slew at every clock tree pin, all corners | at most 60 ps        | 47.9 ps at SS, met; sinks 37.1 ps | 113.8 ps at SS at 8 pins, 5 at TT, 4 at FF (missed, pending); sinks 44.1 ps |
| Static IR drop per rail, sign-off's bumps | at most 3%           | 1.56% VDD, 1.63% VSS (estimate)   | 1.48% VDD, 1.67% VSS (estimate)   |
| Static IR drop, ends of the bump range   | at most 3%            | 1.77% VDD, 1.73% VSS (high end)   | 1.74% VDD, 1.76% VSS (high end)   |
| DRC, LVS, routing                        | clean                 | clean, no router violation        | clean, no router violation        |
| Pins, pin order and outline              | those of base         | \-                                | equal (frozen check, 245 of 245 pins by `make pin-compare`) |
| Die area                                 | at most 23,234 um2    | 23,234 um2                        | 23,234 um2                        |
| Outline aspect ratio                     | at most 1.3:1         | core 129.924 x 168.750 um, 1.299:1 | the same                         |
| Macro joints                             | at least 0.048 um     | 9 joints at 0.048 um              | 9 joints at 0.048 um              |
| SLVT share of cells                      | at most 32%           | 4.5% (2,164 of 48,121)            | 3.4% (1,809 of 53,005)            |
| Routing layers                           | signals M1 to M7      | M2 to M7 used, none above         | M2 to M7 used, none above         |
| Coverage, lines and branches             | at least 90%          | 99.8%, 99.7%                      | 99.8%, 99.7%                      |
| Mutants caught, all and control          | 26 of 30, 14 of 20    | 30 of 30, 20 of 20                | 30 of 30, 20 of 20                |
| Power, workload                          | \-                    | 100.9 mW (estimate)               | 102.0 mW (estimate)               |
| Cell area, wire length                   | \-                    | 7,242.1 um2, 354,620 um           | 7,938.9 um2, 404,568 um           |
| Output SNR, model, noise at -12 dBFS     | \-                    | 59.5 dB                           | \-                                |
| Rotator SNR and largest spur, model      | at least 65 dB, at most -68 dBc | \-                     | 65.17 dB, -68.32 dBc (33 steps)   |

The "before the ECO stage" figures are the flow's own timing at the start of
the ECO stage's first pass (OpenRCX extraction). `make signoff` of R20
exited with make's status 2 (`signoff: exit 1`), because the own clock
report failed in both revisions (the pending clock targets); every other
step passed.

Figures through the SRAM macros (timing, power, IR drop) rest on their
typical-only Liberty and the specification's macro power, so they are
estimates.

## Known weaknesses

- The tree stage does not repeat exactly. From R11's placed database, with
  the same scripts and thread count, R18's third split round found 2 nets
  over the threshold where R11's found 4, and the layouts differ from
  there on. Revision final's tree stage wrote the same log as R17's and a
  different database. A rebuild of a commit therefore gives a new layout,
  which must be signed off again.
- Two detailed routes of this design at once take about 35 GB of the
  machine's 47 GB, and the ECO stage holds 20 GB. In R18 the OOM killer
  ended base's first detailed route beside two scratch runs, and a second
  `make signoff` resumed from the saved stages; R20 ran alone and once.
- The IR drop is judged at the sign-off's alignment and at both ends of the
  range of alignments with the fewest bumps (`make ir-alignments`); the
  offsets between them have not been run, and the high end gives more drop
  (1.77% at most in R20) than the sign-off's alignment.
- In R16F the ECO stage's fourth round took a hold miss of 0.11 ps as
  mended without putting a buffer on its path, for a reason inside that
  session that was not found; the stage's second pass, in a new session,
  mended it (`runs/r16_eco_second_pass/record.rst`).
- Revision final's tree, built by base's scripts, is worse than base's
  and misses the tree slew limit (R20: 113.8 ps at 8 pins at SS, 5 at TT,
  4 at FF; skew 133.7 ps). Two balancing buffers of the `u_ingress` skid
  gates, inserted at their subtree roots in the full north of the west
  strip, were legalized 14 um and 18 um away; a trunk delay buffer drives
  two loads 40 um apart, and two twiddle leaves drive one far-sink buffer
  each, 40 um to 58 um away, which stayed under the split threshold on
  placement estimates. Four changes of the tree stage (R19a to R19c, R20)
  did not meet the limit; see `runs/r19_final_tree/record.rst` and
  `runs/r20_tree_slew/record.rst`. A balancing step that places its
  buffers where the strip has room, or a wider west strip for final, has
  not been tried.
- The skew target of `core_clk` (47 ps at SS) is missed by every tree tried.
  Placement balanced the trees to 38 ps to 46 ps, and routing spread them to
  89.8 ps (R11, R15, R20) to 165.2 ps (R13). Holding the balanced tree FIRM (R12,
  R13) kept its balance through the tree stage but stretched the leaf nets
  of flip-flops that later legalizations moved, and made the routed tree
  worse. A balancing step on global-route or extracted parasitics has not
  been written.
- Before R20, tree pins behind ICGx1 clock gates and at split-buffer
  inputs reached 88.1 ps to 92.6 ps at SS in base (R11, R15, R18); moving
  each subtree's root beside its gate (R12, R13) gave worse routed wires.
  From R20 the tree stage sizes those drivers (`flow/scripts/tree_slew.tcl`)
  and base meets the limit. The sizing's thresholds (30 ps and 45 ps at
  SS) were set from R18's readings and not varied.
- The tree stage's split rounds give different results at different thread
  counts (R12 scratch runs), so the flow runs at a fixed count (`FLOW_CORES`
  in `flow/flow.mk`, 8 for revision base and 7 for revision final, which
  count in the stage stamps), and another count gives another layout.
- The pins of revision base are R11's, and five scan pins stand one M4 track
  east of the freeze plan's (`runs/r11_base_signoff/pins_r07_r11.txt`).
- The ECO stage's third round in R15 left out its slew repair (RSZ-0074, a
  global route that reaches one of a net's two pins after the previous
  detailed route); sign-off found no slew miss.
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
  shift-mode latency and skew and counts them; sign-off times them.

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
base, then signs off both revisions side by side (`make signoff-base` and
`make signoff-final`, with their logs in `build/logs`), and then compares
the pins of the two signed databases (`make pin-compare`, which writes
`build/own-checks/pins_final.txt`). For each revision it rebuilds the design
to GDS, runs the ECO stage on the routed database, and runs the whole
sign-off on the ECO stage's result and the project's own checks. The ECO stage repairs slew,
setup and hold in rounds, each rerouting what it changed and timing the next
fix with an OpenRCX extraction of the patched layout, and stops when setup and
hold are met or a round gains nothing (its table is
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
(`clock-report`, which fails above 47 ps of `core_clk` skew at SS in func or
above 60 ps of slew at any pin of a tree), scan shift through every chain, a
four-state reset simulation, and the floorplan check on the signed database
(starting utilization, outline, macro orientation and gaps, pin edges and
layers, full scan, supply and routing layers, SLVT share). Every step runs
even when one before it fails, and the target fails if any did. It takes
hours and runs outside CI.

Revision final is built in its copy, `build/final`, whose own Makefile and
flow settings come from `eco/rotator_flow.patch`: the pins and outline of
revision base's floorplan (`PIN_SOURCE_ODB`, read by
`flow/scripts/pins_copy.tcl`), a starting utilization of 57.9%, 7 threads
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
