# Routed timing repair

# Repair setup and hold on extracted wires; each round routes its own
# changes, and a round that loses is undone. The margins are the level's,
# as in the earlier repairs.
repair_routed_timing \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -setup_margin $::env(SETUP_MARGIN) \
    -hold_margin $::env(HOLD_MARGIN) \
    -route_args {-or_seed 1}
