# Setup repair on the legalized placement

# The stock placement repairs slew and load alone, so the paths that synthesis left long are first
# repaired here, against wires from the placement, and legalized again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
