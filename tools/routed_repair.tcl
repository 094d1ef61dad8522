# Routed timing repair

# Repair the last setup and hold misses on extracted parasitics with laypnr's own command, which routes
# each round's changes, keeps a round only if it gains, and leaves every other net where it lies
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $kit_extraction_rules]
