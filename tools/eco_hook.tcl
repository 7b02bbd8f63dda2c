# ==============================================================================
# eco_hook.tcl : repair effort of the routed ECO rounds
# ==============================================================================

# The layout tool's timing repair stops once a step gains less slack than its
# area costs, which left the engine's routed setup at +1 ps. A higher price
# of the period lets the rounds go on sizing. Its log message RSZ-9933 names
# the option.
set_opt_config -area_per_period 20
puts "eco hook: area per period 20"
