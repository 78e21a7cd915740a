# 1066.7 MHz grade: core period and port budgets, in ps

set grade_period 937.5

# Slice ports, between neighbouring blocks. Two shares, the channel and two
# 30 ps clock windows fit in T - U = 905.5 ps: 2 x 417 + 10 + 60 = 904 ps.
set block_share 417.0

# Top ports in func keep the base grade's share of the period: 45% on the
# primitive input (480 of 1066.7 ps) and 50% on the tile lists (535 ps).
set prim_budget 422.0
set tile_budget 470.0

# Core scan inputs in func take the shift budget, because scan_enable is held
# at 0 there, so nothing they carry is captured. The chains end on top
# registers in the west region, so scan_out keeps the west edge's budget.
set scan_func_budget shift

# Bound on every crossing word, synchroniser input, reset pin and tied input,
# below one core period
set crossing_bound 900.0

# Sign-off's port register skew bar is 5% of the period, 46.9 ps, and the
# top's repair aims 5 ps under it.
set port_skew_aim 41.9
