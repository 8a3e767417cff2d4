# ============================================================================
# seimas_fdc.toml  Sign-off configuration of revision base
# ============================================================================

include  = ["signoff/seimas_fdc.limits.toml", "$bumps"]
design   = "design.json"
patience = 4

# The layout is the ECO stage's second pass (the variant eco2, which has a
# results folder of its own), and the synthesized netlist that it must equal
# is the base flow's.
# The supply bumps are those of the worst alignment (bumps.tcl); make
# ir-alignments gives the two ends of its range in their place.
[vars]
bumps   = "signoff/seimas_fdc_bumps.toml"
results = "build/flow/results/asap7/seimas_fdc/eco2"
netlist = "build/flow/results/asap7/seimas_fdc/base"

[files]
synth = "$netlist/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ============================================================================
# Macros of the kit
# ============================================================================

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ============================================================================
# Benches beyond design.json's
# ============================================================================

# With scan_en at 1 the RTL only opens its clock gates, while the final
# netlist shifts its chains, so this bench runs on the RTL alone
[[extra_bench]]
top      = "seimas_fdc_scan_tb"
files    = ["tb/seimas_fdc_tb_pkg.sv", "tb/seimas_fdc_tb_ahb.sv", "tb/seimas_fdc_scan_tb.sv"]
plusargs = ["+test=queue_shift +seed=2"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/seimas_fdc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seimas_fdc.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The fabric reset is a synchronous input with the AHB budget
[[timing.port]]
name     = "fab_rst_n"
input_ns = [0.0, 1.25]

# Scan ports take 40% of their clock's period on either side
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The functional budgets stay in place in shift mode
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "tap_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "h*"
modes     = ["shift"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.125]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after placement"

# ============================================================================
# Crossings between core_clk and fab_clk
# ============================================================================

# Each is a single level or toggle into a two-flip-flop synchronizer
# (fdc_sync) of the receiving clock
[[crossing]]
scheme = "synchroniser"
from   = ["core_idle", "u_regs.enable", "u_regs.twiddle_request", "u_tap_stage.tap_error_toggle", "u_twiddle_load.twiddle_acknowledge"]
reason = "registered core idle state to STATUS.IDLE, CTRL.ENABLE to the core, and the twiddle request, acknowledge and tap error toggle of the handshakes between the domains"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_sync.stage1"]
reason = "asynchronous core reset, synchronized to core_clk for assertion and release by u_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.stage2"]
reason = "the core domain's reset, seen by the fabric through u_regs.u_sync_core_reset so that a waiting twiddle write ends with an ERROR response"

# The fabric holds the entry and its index while twiddle_request is up, and
# the core writes them once its synchronized copy of the request is seen
[[crossing]]
scheme = "qualified"
from   = ["u_regs.g_word[*].word_value", "u_regs.twiddle_index"]
to     = ["u_tw.wdata_q", "u_tw.addr_q"]
reason = "twiddle entry and index, stable from before twiddle_request rises until the acknowledge returns"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave tells a transfer by htrans[1] alone, since it treats SEQ and NONSEQ alike"
