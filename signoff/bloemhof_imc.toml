# ============================================================================
# bloemhof_imc.toml : sign-off configuration of the corrector
# ============================================================================

include = ["signoff/bloemhof_imc.limits.toml", "signoff/bloemhof_imc.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/10_final.odb"
gds   = "build/flow/10_final.gds"

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------

# The repair after routing only adds buffers and resizes cells
[frozen]
start = "build/flow/9_route.odb"
keep  = ["pins", "pin_order", "outline", "logic"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make signoff writes these from the final database before the run, and the
# committed copies in views/ must equal them
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"
