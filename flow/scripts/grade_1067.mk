# Settings of the 1066.7 MHz grade at both levels, read after the base's

export GRADE_BUDGETS = $(ROOT)/constraints/budgets_1067.tcl

# SLVT is loaded but barred, and only setup repair may use it, on the slow
# corner's failing paths. LVT stays first, so flops and clock buffers keep it.
export ASAP7_USE_VT = LVT RVT SLVT
export SETUP_REPAIR_CELLS = *_ASAP7_75t_SL

# The repair stage bars DONT_USE_CELLS as well, so that SLVT reaches it only
# through setup repair and the delay cells only through hold repair.
export REPAIR_BARS_DONT_USE = 1
