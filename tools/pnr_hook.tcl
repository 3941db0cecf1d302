# Router settings

# The tile has room to spare, so let repair pay more area for slack: at the
# default price it stopped with a few hundred endpoints just short.
# Bar any single resize that raises a cell's leakage over seven times, one
# threshold step in ASAP7, which kept SLVT under 35% of the placed cells
# where the price alone let it reach 40%.
set_opt_config -area_per_period 10 -limit_sizing_leakage 7
