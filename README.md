# Seimas-FDC

Seimas-FDC is the frequency-domain channel convolver slice of a channel-emulator
ASIC. It applies a time-varying channel of up to 192 complex taps to one
122.88 MS/s I/Q stream by overlap-save, with 1,024-point blocks and a hop of
768 samples. One radix-4 engine runs the tap DFT, the forward FFT, the per-bin
product and the inverse FFT of every block, and the output stage cross-fades
the first 64 samples of each block against the previous block's tail. The
slice is implemented flat as `seimas_fdc` in ASAP7 at 1.0625 GHz with 14 SRAM
macros.

<img src="runs/r07_first_signoff_52/layout.png" width="300" alt="Routed layout of revision base">

*Revision base routed on the 52% outline (run R07): die 134.244 x 173.070 um, core 129.924 x 168.750 um.*

## Status

The RTL of revision base is **frozen at commit 9c6ba84** (see the
specification, section Physical plan, RTL freeze). The outline is fixed at
52% starting utilization with re-stacked macro columns: core 129.924 x
168.750 um (1.30:1), die 134.244 x 173.070 um (23,234 um2).

Revision base has been rebuilt by `make signoff` from a clean checkout (run
R07, commit 106fba6, empty HOME, 102 minutes at 8 threads) to GDS and through
the whole sign-off and the project's own checks. It is **not signed off**:
the run ended SIGNOFF FAIL with 23 checks passing. The misses, each in
`signoff/pending` with its figure, are setup (-13.4 ps at 5 endpoints, SS),
hold (-23.0 ps at 55 endpoints at FF, -5.3 ps at 7 at TT), clock-pin slew at
TT (99.4 ps at 28 pins), pin slew (347 ps at 2 pins), 9 M4 spacing
violations at the joints of abutted macros, and the missing record
(`runs/r07_first_signoff_52/record.rst`). The ECO stage (`make signoff-eco`)
is meant to repair the timing and clock-pin misses on the routed database;
its first complete round (R07e) traded them for worse hold and port skew
(see Known weaknesses).

Revision final adds a carrier-offset rotator after the cross-fade
(specification, section Revision final). It is kept as patches in `eco/`,
which `make final-copy` applies to a copy of the project in `build/final`, so
that the files of revision base stay as they are. Its RTL passes the
rotator's unit bench (`tests/unit/run_rotator.sh` in the copy), and with the
rotator disabled it passes revision base's testbench but for the check that
0x020 answers ERROR. It synthesizes to 46,946 cells (57.9% starting
utilization) and has not yet been taken through the floorplan or the
sign-off.

The targets and the measured results are given below.

| Target                                   | Limit                 | Measured                         | Run            |
|------------------------------------------|-----------------------|----------------------------------|----------------|
| Block period (`bench_block_cycles`)      | at most 4,608 cycles  | 4,407 cycles                     | bench workload |
| Cells, revision base                     | about 46,000          | 42,275 synthesized, 49,018 placed | R07           |
| Setup at SS, func, routed                | met                   | -13.4 ps, 5 endpoints (open)     | R07            |
| Hold at FF and TT, func, routed          | met                   | -23.0 ps at FF, -5.3 ps at TT (open) | R07        |
| Setup at SS after placement              | WNS at least -47 ps   | -15.1 ps; +108.5 ps; +84.0 ps on the 52% outline | R02, R04, R05 |
| Scan shift, every chain, final netlist   | pass                  | 8 chains pass                    | R07            |
| Four-state reset simulation              | no unknown control output | 0 unknown values             | R07            |
| Port skew at the core port registers     | at most 47 ps         | 45.2 ps                          | R07            |
| Clock-pin slew at TT                     | at most 60 ps         | 99.4 ps at 28 pins (open)        | R07            |
| Static IR drop per rail, worst bumps     | at most 3%            | 2.14% VDD, 1.68% VSS (estimate)  | R07            |
| DRC, LVS, routing                        | clean                 | DRC and LVS clean; 9 M4 spacing violations at macro joints (open) | R07 |
| Starting utilization                     | 52%                   | 52.0%                            | R07 floorplan check |
| Outline aspect ratio                     | at most 1.3:1         | core 129.924 x 168.750 um, 1.299:1 | R07 floorplan check |
| SLVT share of cells                      | at most 32%           | 4.4% (2,160 of 49,018)           | R07 floorplan check |
| Routing layers                           | signals M1 to M7      | M2 to M7 used, none above        | R07            |
| Coverage, lines and branches             | at least 90%          | 99.8%, 99.7%                     | R07            |
| Mutants caught, all and control          | 26 of 30, 14 of 20    | 30 of 30, 20 of 20               | bench, coverage and mutants sign-off |
| Power, workload                          | \-                    | 100.4 mW (estimate)              | R07            |
| Output SNR, model, noise at -12 dBFS     | \-                    | 59.5 dB                          | model check    |

Figures through the SRAM macros (timing, power, IR drop) rest on their
typical-only Liberty and the specification's macro power, so they are
estimates.

## Known weaknesses

- One of the 30 mutants, an inverted condition in the shift update of the
  egress block queue, shows at the ports only after `scan_en` has been 1 at
  a `core_clk` edge. Only the RTL-only bench `seimas_fdc_scan_tb` catches
  it, so the testbench alone catches 29 of 30, which is the figure at a
  release. That bench is an `[[extra_bench]]` of the sign-off and cannot run
  at gate level, where `scan_en` shifts the chains, and its run leaves the
  samples inside the egress at the pulse (at most 13) unchecked. An inverted
  clock into one clock gate of the sequencer is visible to timing only.
- The seven first stages of the synchronizers became scan flip-flops after
  R07. Full scan has been taken through placement and the early sign-off
  only, not yet through the clock tree, routing or the whole sign-off, and
  the routed figures above are from R07, where those flip-flops had no scan.
- The scan shift check takes the expected chain order from the same netlist
  unless it is given a listing from an earlier run.
- One ECO round on R07 (run R07e, `make signoff-eco`) ran to its end and
  made things worse on balance: clock-pin and pin slew passed and setup
  came to -2.9 ps, but hold fell to -67.1 ps at FF (223 endpoints) and the
  core port skew to 79.4 ps (limit 47.05 ps). Its repair saw no parasitics
  on the new cells' nets, and its clock buffers moved port registers and
  SRAM inputs by a buffer delay. The flow's result stays R07's layout
  (`runs/r07e_eco/record.rst`).
- The north of the west strip (13 um between the input and twiddle columns)
  fills to 92-99% after the clock tree (R05), 16% of it hold buffers of the
  SRAM inputs and scan paths. That is the cause of the clock-pin slew misses
  (leaf buffers legalized away from their sinks) and why the flow cannot yet
  stack the macros one M4 pitch apart, which would remove the 9 spacing
  violations: with that shift the tree stage's legalization failed (R08),
  and with a longer reach the incremental global route did not end (R09).
- The global-route stage repairs slew and setup but no hold (R06c); hold
  that routing loses is left to the ECO stage.
- In shift mode OpenSTA passes no rising edge through a clock gate whose
  test enable is held at 1, so `clock-report` leaves those sinks (6,138 of
  6,674 on core_clk) out of shift-mode latency and skew and counts them;
  sign-off times them.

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
lists the other targets. `make signoff` rebuilds the design to GDS and runs
the whole sign-off and the project's own checks: the bump list against the
floorplan (`bumps-check`), insertion delay, skew and clock-pin slew of each
clock at SS, TT and FF in both modes (`clock-report`), scan shift through
every chain, a four-state reset simulation, and the floorplan check on the
routed database (starting utilization, outline, pin edges and layers, supply
and routing layers, SLVT share). Every step runs even when one before it
fails, and the target fails if any did. It takes hours and runs outside CI.
After it, `make signoff-eco` runs the ECO stage on the routed database with
sign-off's parasitics and signs off the result (`build/signoff/seimas_fdc_eco`).

## Contents

| Path          | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog of the slice, one module per file                 |
| `tb/`         | top-level testbench `seimas_fdc_tb`, RTL-only bench `seimas_fdc_scan_tb` and macro models |
| `model/`      | bit-exact reference model and case generator                    |
| `tests/`      | generated cases and unit benches                                |
| `constraints/`| SDC of modes func and shift                                     |
| `flow/`       | flow settings and the project's floorplan, grid and scan hooks  |
| `checks/`     | the project's own checks                                        |
| `signoff/`    | sign-off configuration, locked limits and open items            |
| `doc/`        | specification, interface, integration notes and review          |
| `eco/`        | patches from revision base to revision final                    |
| `runs/`       | run table and records                                           |
