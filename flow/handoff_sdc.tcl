# Constraints of one mode for the hand-off

# Read the routed level and its constraints in the mode, on its extracted parasitics
# The project's SDC picks its mode from SIGNOFF_MODE and places the port budgets by a helper of the sign-off
# environment, so the hand-off gets each mode written out by the timer, with every value resolved.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
source flow/open_design.tcl
read_spef build/$design/final/$design.spef
read_constraints

# Write the mode's constraints
write_sdc -digits 3 $::env(HANDOFF_SDC)
puts "Wrote $::env(HANDOFF_SDC), mode $::SIGNOFF_MODE"
