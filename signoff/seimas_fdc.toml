# ============================================================================
# seimas_fdc.toml  Sign-off configuration of revision base
# ============================================================================

include  = "signoff/seimas_fdc.limits.toml"
design   = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/seimas_fdc/base"

[files]
synth = "$results/1_2_yosys.v"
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
