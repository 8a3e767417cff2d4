# Seimas-FDC

Seimas-FDC is the frequency-domain channel convolver slice of a channel-emulator
ASIC. It applies a time-varying channel of up to 192 complex taps to one
122.88 MS/s I/Q stream by overlap-save, with 1,024-point blocks and a hop of
768 samples. One radix-4 engine runs the tap DFT, the forward FFT, the per-bin
product and the inverse FFT of every block, and the output stage cross-fades
the first 64 samples of each block against the previous block's tail. The
slice is implemented flat as `seimas_fdc` in ASAP7 at 1.0625 GHz with 14 SRAM
macros.

<img src="runs/r02_first_place/layout.png" width="300" alt="Placed layout of revision base">

*Revision base after placement (run R02): macro columns in dark grey, engine
registers in red, egress in green, ingress in blue.*

## Status

Revision base is placed (run R02). It is not signed off: the clock tree,
routing and the full sign-off run are the next stage, and RTL freeze, the
52% outline and revision final follow. Open items stand in `signoff/pending`.
The figures below are from commit c1eb03a (RTL) and 893b7d2 (flow).

The targets and the measured results are given below.

| Target                                   | Limit                 | Measured                     | Run            |
|------------------------------------------|-----------------------|------------------------------|----------------|
| Block period (`bench_block_cycles`)      | at most 4,608 cycles  | 4,407 cycles                 | bench workload |
| Cells, revision base                     | about 46,000          | 42,954 synthesized           | R01, R02       |
| Setup at SS, core_clk, after placement   | WNS at least -47 ps   | -15.1 ps (TNS -41.6 ps)      | R02            |
| Setup at SS, fab_clk, after placement    | met                   | +852.9 ps                    | R02            |
| Starting utilization                     | 52%                   | 42.6% (first-cut outline)    | R02, open      |
| Outline aspect ratio                     | at most 1.3:1         | 1.301:1 (137.43 x 178.74 um)  | R02            |
| SLVT share of cells                      | at most 32%           | 3.5%                         | R02            |
| Routing layers                           | signals M1 to M7      | MAX_ROUTING_LAYER M7         | R02            |
| Static IR drop per rail                  | at most 3%            | not yet run                  | \-             |
| Hold at FF                               | met                   | not yet run (needs CTS)      | \-             |
| Output SNR, model, noise at -12 dBFS     | \-                    | 59.5 dB                      | model check    |

## Tools

The project needs the sign-off command `signoff` (the project's sign-off: only
its SIGNOFF PASS signs a revision off), OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, OpenROAD, Verilator, KLayout and Python 3 with NumPy. It
uses the ASAP7 kit as installed with the flow and copies none of its files.

## Test

The test command, which CI runs through `.ci/run`, is

    make test

It checks the committed test cases against their generator, runs `signoff`
on the lock, the design description and the testbench, takes the design
through synthesis, floorplan and placement, runs `signoff run --early` on the
placed database, and holds the placed design to the floorplan and scan
targets (`checks/floorplan_check.tcl`, `checks/place_check.tcl`). `make help`
lists the other targets.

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
