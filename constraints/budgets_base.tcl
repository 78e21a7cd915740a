# Base grade, 937.5 MHz: core period and port budgets, in ps

set grade_period 1066.67

# Slice ports, between neighbouring blocks: each block's share S of the cycle
set block_share 480.0

# Top ports in func: the setup unit adjoins the west edge, the raster pipes
# are distant from the east edge
set prim_budget 480.0
set tile_budget 535.0

# Core scan inputs and outputs in func take the west edge's budget.
set scan_func_budget edge

# Bound on every crossing word, synchroniser input, reset pin and tied input,
# below one core period
set crossing_bound 1000.0

# The top's repair keeps port register skew under this aim. Sign-off's bar is
# 5% of the period, 53.3 ps.
set port_skew_aim 45.0
