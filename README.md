# Seimas-FDC

Seimas-FDC is the frequency-domain channel convolver slice of a channel-emulator
ASIC. It applies a time-varying channel of up to 192 complex taps to one
122.88 MS/s I/Q stream by overlap-save, with 1,024-point blocks and a hop of
768 samples. One radix-4 engine runs the tap DFT, the forward FFT, the per-bin
product and the inverse FFT of every block, and the output stage cross-fades
the first 64 samples of each block against the previous block's tail. The
slice is implemented flat as `seimas_fdc` in ASAP7 at 1.0625 GHz with 14 SRAM
macros.

<img src="runs/r03_first_full_pass/layout.png" width="300" alt="Routed layout of revision base">

*Revision base routed (run R03), first-cut outline of 141.75 x 183.06 um; the frozen outline is 134.244 x 173.070 um (R05, `runs/r05_outline_52/placement.png`).*

## Status

Revision base has been routed to GDS and run through the whole sign-off once
(run R03, RTL c1eb03a, flow 8433bac, first-cut outline). It is **not signed
off**: that run ended SIGNOFF FAIL on setup slack (-7.6 ps at one endpoint),
clock-pin slew at TT, pin slew at three clock-gate pins, and the missing
record; every miss stands in `signoff/pending`.

The RTL of revision base is **frozen at commit 9c6ba84** (see the
specification, section Physical plan, RTL freeze). The outline is now fixed
at 52% starting utilization with re-stacked macro columns: core 129.924 x
168.750 um (1.30:1), die 134.244 x 173.070 um (23,234 um2). Run R05 took the
frozen RTL through `make signoff` from a clean checkout on this outline as far
as global routing, where the incremental route after repair had not ended
after an hour; there is no routed layout on this outline yet
(`runs/r05_outline_52/record.rst`). R03's
figures below are from the first-cut outline and the RTL before freeze.
Revision final is still to come.

The targets and the measured results are given below.

| Target                                   | Limit                 | Measured                         | Run            |
|------------------------------------------|-----------------------|----------------------------------|----------------|
| Block period (`bench_block_cycles`)      | at most 4,608 cycles  | 4,407 cycles                     | bench workload |
| Cells, revision base                     | about 46,000          | 42,940 synthesized, 50,427 placed | R03           |
| Setup at SS, func, routed                | met                   | -7.6 ps, 1 endpoint (open)       | R03            |
| Hold at FF, func, routed                 | met                   | +4.3 ps                          | R03            |
| Setup at SS after placement              | WNS at least -47 ps   | -15.1 ps; +108.5 ps; +84.0 ps on the 52% outline | R02, R04, R05 |
| Port skew at the core port registers     | at most 47 ps         | 34 ps                            | R03            |
| Clock-pin slew at TT                     | at most 60 ps         | 99 ps at 18 pins (open)          | R03            |
| Static IR drop per rail, worst bumps     | at most 3%            | 1.43% VDD, 1.19% VSS (estimate)  | R03            |
| DRC, LVS, routing                        | clean                 | clean, 0 router violations       | R03            |
| Starting utilization                     | 52%                   | 52.0%                            | R05 floorplan  |
| Outline aspect ratio                     | at most 1.3:1         | core 129.924 x 168.750 um, 1.30:1 | R05 floorplan |
| SLVT share of cells                      | at most 32%           | 3.5% after placement             | R02            |
| Routing layers                           | signals M1 to M7      | M2 to M7 used, none above        | R03            |
| Coverage, lines and branches             | at least 90%          | 99.8%, 99.7%                     | R03            |
| Mutants caught, all and control          | 26 of 30, 14 of 20    | 28 of 30, 20 of 20               | R03            |
| Power, workload                          | \-                    | 100.6 mW (estimate)              | R03            |
| Output SNR, model, noise at -12 dBFS     | \-                    | 59.5 dB                          | model check    |

Figures through the SRAM macros (timing, power, IR drop) rest on their
typical-only Liberty and the specification's macro power, so they are
estimates.

## Known weaknesses

- Two mutants survive every test at the ports: an inverted condition in the
  egress block queue whose effect no port can show while `scan_en` is 0, and
  a loader write during core reset whose entry the specification leaves
  unknown. An inverted clock into one clock gate of the sequencer is visible
  to timing only.
- Seven flip-flops, the first stages of the synchronizers, are not scan
  flip-flops (`signoff/pending`).
- The scan shift check takes the expected chain order from the same netlist
  unless it is given a listing from an earlier run.
- The scripted ECO on the routed database stopped with DRT-1231 (a pin with
  no access point). It now also reroutes every net on a cell within 1 um of a
  new or resized cell; that version has not yet been run.
- On the 52% outline the north of the west strip (13 um between the input and
  twiddle columns) fills to 92-99% after the clock tree (R05).
  Legalization at global route needed a reach of up to 90 um there (the
  default 27 um failed with DPL-0036 at placement densities 0.60 and 0.57),
  and the moves cost 7% of wire length and a long incremental global route.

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

## Contents

| Path          | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog of the slice, one module per file                 |
| `tb/`         | top-level testbench `seimas_fdc_tb` and macro models            |
| `model/`      | bit-exact reference model and case generator                    |
| `tests/`      | generated cases and unit benches                                |
| `constraints/`| SDC of modes func and shift                                     |
| `flow/`       | flow settings and the project's floorplan, grid and scan hooks  |
| `checks/`     | the project's own checks                                        |
| `signoff/`    | sign-off configuration, locked limits and open items            |
| `doc/`        | specification, interface, integration notes and review          |
| `runs/`       | run table and records                                           |
