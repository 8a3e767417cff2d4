# ============================================================================
# seimas_fdc_final.toml  Sign-off configuration of revision final
# ============================================================================

# Read from the root of the copy in build/final, whose seimas_fdc.toml holds
# revision base's configuration with the rotator's crossings
include = ["signoff/seimas_fdc.toml"]
name    = "seimas_fdc_final"

# Revision base's signed database, beside the copy in the build folder
[vars]
base = "../flow/results/asap7/seimas_fdc/eco2"

# ============================================================================
# Frozen pins and outline
# ============================================================================

[frozen]
start  = "$base/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "revision final keeps every pin and the outline of revision base (specification, section Revision final)"
