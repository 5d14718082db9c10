# GRADE
# The core clock period and the port budgets of the 850 MHz grade (releases
# 1.0 to 1.2), in ps. The budgets are the hand-off sheet's: they stand for the
# neighbours' launch and the top-level wire.
set grade_clk_period 1176.5
set grade_map_budget 420
set grade_enq_budget 590
set grade_apb_budget 4500
