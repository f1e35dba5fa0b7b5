# ============================================================================
# bloemhof_imc.toml : sign-off configuration of the corrector
# ============================================================================

include = ["signoff/bloemhof_imc.limits.toml", "signoff/bloemhof_imc.common.toml"]
design  = "design.json"

# The rtl check bounds each of its steps by a time-out. Inside a whole run,
# beside the run's own DRC, LVS and simulations, its first comparison of the
# netlist with the written RTL needed more than the step's time-out on this
# 114,000-cell layout and fell back to the optimised RTL, where 3,277
# registers failed (run R10, about 33 minutes in); run alone on the same
# database it finished in about 4 minutes and passed. patience multiplies
# every tool's time-out and changes no bar
patience = 3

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
