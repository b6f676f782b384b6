# laypnr: repair of the port partition
# The ingress checks behind ig_tuser miss by about 40 ps at laypnr's default price of area for period,
# so setup repair may spend more.
set_opt_config -area_per_period 20
