# Setup repair of the routed top's last misses. The layout tool otherwise resizes every cell together before it
# routes again; -few_cells keeps its changes to the cells of failing paths.
repair_timing -setup -few_cells -setup_margin $::env(ECO_SETUP_MARGIN)
