# laypnr's price of area in setup repair: 1% of the period is worth 5% of area, which keeps
# the SLVT share near a quarter of the cells
set_opt_config -area_per_period 5
