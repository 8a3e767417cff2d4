# Seimas-FDC

Seimas-FDC is the frequency-domain channel convolver slice of a channel-emulator
ASIC. It applies a time-varying channel of up to 192 complex taps to one
122.88 MS/s I/Q stream by overlap-save, with 1,024-point blocks and a hop of
768 samples. One radix-4 engine runs the tap DFT, the forward FFT, the per-bin
product and the inverse FFT of every block, and the output stage cross-fades
the first 64 samples of each block against the previous block's tail. The
slice is implemented flat as `seimas_fdc` in ASAP7 at 1.0625 GHz with 14 SRAM
macros.

<img src="runs/r15_base_signoff/layout.png" width="300" alt="Routed layout of revision base">

*Revision base routed (run R15): die 134.244 x 173.070 um, core 129.924 x 168.750 um. From west to east: input column, west strip, twiddle column and set A back to back, engine strip, set B and output column back to back, east strip.*

## Status

The RTL of revision base was frozen at commit 9c6ba84 and changed once since,
for R07's setup report (specification, section RTL freeze). The outline is
fixed at 52% starting utilization (52.1% with that change): core 129.924 x
168.750 um (1.30:1), die 134.244 x 173.070 um (23,234 um2). The floorplan
follows the data flow (specification, section Floorplan): the candidates
are compared in `runs/r10_floorplan_candidates/record.rst`, and the review of
the new plan is in `doc/design_review.rst`.

Revision base gives **SIGNOFF PASS** (run R15, `runs/r15_base_signoff/record.rst`).
Its flow stages are R11's: a clean checkout rebuilt them with an empty HOME
at 8 threads (R11, commit c32d167, 90.8 minutes), and commit 060b1ec has the
same stage inputs, so `make signoff-base` in that clone ran only the ECO
stage, the sign-off and the own checks again. The ECO stage's third round met
hold, and the recording run (`signoff run --record`) wrote
`runs/signoff.csv` and ended SIGNOFF PASS with 27 checks passing. Of the own
checks, bumps, scan shift, four-state reset and the floorplan check pass. The
own clock report fails: the `core_clk` skew is 89.8 ps at SS against its
target of 47 ps, and six tree pins are over 60 ps at SS (92.6 ps), three at
TT and one at FF, though every flip-flop and SRAM clock pin is under 60 ps.
Four trees were tried for both targets (R10, R11, R12, R13), each recorded
in `runs/` with its figures and cause, and both misses stand in
`signoff/pending` with the best figure. So revision base is signed off by
the command, and two of the project's own clock targets are missed.

Revision final adds a carrier-offset rotator after the cross-fade
(specification, section Revision final). It is kept as patches in `eco/`,
which `make final-copy` applies to a copy of the project in `build/final`, so
that the files of revision base stay as they are. The patched copy passes the
rotator's unit bench, and its sign-off of function (design, all 16 bench
runs, coverage and mutants, three of them in the rotator) passes
(`runs/final_signoff/function_checks.txt`). It synthesizes to 46,946 cells,
57.9% starting utilization in the same outline. Its floorplan takes every pin
and the outline from revision base's signed database
(`flow/scripts/pins_copy.tcl`). Revision final was taken through its flow, ECO stage and sign-off in run
R15F (`runs/final_signoff/record.rst`), with its pins and outline from R15's
signed layout. It is **not signed off**: sign-off ended SIGNOFF FAIL with 27
checks passing, the frozen pins, pin order and outline among them, because
hold misses by 0.165 ps at one SRAM write-data pin at FF and its record row is
missing; both stand in `signoff/pending`. `make pin-compare` finds all 245
pins of the two signed databases equal. Its bumps, scan shift, four-state and
floorplan checks pass, and its clock report fails (skew 115.7 ps at TT, tree
pins up to 78.4 ps, and no report at SS). Release 1.0 has not been made,
since revision final is open.

The targets and the measured results of revision base are given below.

| Target                                   | Limit                 | Measured                         | Run            |
|------------------------------------------|-----------------------|----------------------------------|----------------|
| Block period (`bench_block_cycles`)      | at most 4,608 cycles  | 4,407 cycles                     | R15            |
| Cells, revision base                     | about 46,000          | 41,997 synthesized, 48,062 placed | R15           |
| Setup at SS, func, routed                | met                   | +21.2 ps (+3.6 ps before the ECO stage) | R15     |
| Hold at every corner, routed             | met                   | +1.35 ps (-3.8 ps before the ECO stage) | R15     |
| Slew, capacitance, fanout                | Liberty and SDC limits | met                             | R15            |
| Scan shift, every chain, final netlist   | pass                  | 8 chains, 6,894 flip-flops, pass | R15            |
| Four-state reset simulation              | no unknown control output | 0 unknown values, 5 of 5 pass | R15           |
| Port skew at the core port registers     | at most 47 ps         | 23.7 ps at SS                    | R15            |
| Clock-pin slew at TT (sign-off)          | at most 60 ps         | met                              | R15            |
| Skew of `core_clk` at SS, func           | at most 47 ps         | 89.8 ps (missed, pending)        | R15            |
| Slew at every clock tree pin, all corners | at most 60 ps        | 92.6 ps at SS at 6 pins (missed, pending); sinks 38.4 ps | R15 |
| Static IR drop per rail, worst bumps     | at most 3%            | 1.46% VDD, 1.63% VSS (estimate)  | R15            |
| DRC, LVS, routing                        | clean                 | DRC and LVS clean, no router violation | R15      |
| Die area                                 | at most 23,234 um2    | 23,234 um2                       | R15            |
| Starting utilization                     | 52%                   | 52.1% (52.0% at freeze)          | R15 floorplan check |
| Outline aspect ratio                     | at most 1.3:1         | core 129.924 x 168.750 um, 1.299:1 | R15 floorplan check |
| Macro joints                             | at least 0.048 um     | 9 joints at 0.048 um             | R15 floorplan check |
| SLVT share of cells                      | at most 32%           | 4.5% (2,167 of 48,062)           | R15 floorplan check |
| Routing layers                           | signals M1 to M7      | M2 to M7 used, none above        | R15            |
| Coverage, lines and branches             | at least 90%          | 99.8%, 99.7%                     | R15            |
| Mutants caught, all and control          | 26 of 30, 14 of 20    | 30 of 30, 20 of 20               | R15            |
| Power, workload                          | \-                    | 101.0 mW (estimate)              | R15            |
| Output SNR, model, noise at -12 dBFS     | \-                    | 59.5 dB                          | model check    |

Figures through the SRAM macros (timing, power, IR drop) rest on their
typical-only Liberty and the specification's macro power, so they are
estimates.

## Known weaknesses

- The skew target of `core_clk` (47 ps at SS) is missed by every tree tried.
  Placement balanced the trees to 38 ps to 46 ps, and routing spread them to
  89.8 ps (R11, R15) to 165.2 ps (R13). Holding the balanced tree FIRM (R12,
  R13) kept its balance through the tree stage but stretched the leaf nets
  of flip-flops that later legalizations moved, and made the routed tree
  worse. A balancing step on global-route or extracted parasitics has not
  been written.
- Tree pins behind ICGx1 clock gates and at split-buffer inputs reach
  92.6 ps at SS (the limit is 60 ps at every corner). Moving each subtree's
  root beside its gate (R12, R13) gave worse routed wires on those nets.
- The tree stage's split rounds give different results at different thread
  counts (R12 scratch runs), so a change of `NUM_CORES` changes the layout.
- The pins of revision base are R11's, and five scan pins stand one M4 track
  east of the freeze plan's (`runs/r11_base_signoff/pins_r07_r11.txt`).
- The ECO stage's third round in R15 left out its slew repair (RSZ-0074, a
  global route that reaches one of a net's two pins after the previous
  detailed route); sign-off found no slew miss.
- The global-route stage's last legalization, after the hold repair, moved
  cells by 1,767 um in all in R11 and 3,612 um on R12's placement (R14),
  where it left setup 250 ps worse than its own repair had.
- The bump alignment at which the IR drop is judged is one of a range with
  the fewest bumps, and the other end of the range has not been run (review
  finding DR-19).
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
- Revision final is not signed off (hold -0.165 ps at one endpoint, no
  record row), and its views have not been built.
- `clock_report.tcl` stopped with STA-2204 at SS on revision final's signed
  database and wrote no report; the cause has not been found.
- Revision final's run R15F took its synthesis from an earlier run with the
  same inputs and named R15's floorplan database as its pin source; a clean
  `make signoff` has not run both revisions in one go.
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
lists the other targets. `make signoff` signs off both revisions, base first
(`make signoff-base`), then final (`make signoff-final`), and then compares
the pins of the two signed databases (`make pin-compare`, which writes
`build/own-checks/pins_final.txt`). For each revision it rebuilds the design
to GDS, runs the ECO stage on the routed database, and runs the whole
sign-off on the ECO stage's result and the project's own checks. The ECO stage repairs slew,
setup and hold in rounds, each rerouting what it changed and timing the next
fix with an OpenRCX extraction of the patched layout, and stops when setup and
hold are met or a round gains nothing (its table is
`build/flow/reports/asap7/seimas_fdc/eco/eco_rounds.txt`). The own checks
are the bump list against the floorplan (`bumps-check`), insertion delay,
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
revision base's signed database (`PIN_SOURCE_ODB`, read by
`flow/scripts/pins_copy.tcl`), a starting utilization of 57.9%, and the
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
