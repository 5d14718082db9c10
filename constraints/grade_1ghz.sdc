# GRADE
# The core clock period and the port budgets of the 1 GHz grade (release
# 2.0), in ps. The period is the only change: the budgets stand for the
# neighbours' launch and the top-level wire, which do not shrink with the
# block's period, so they stay the hand-off sheet's.
set grade_clk_period 1000
set grade_map_budget 420
set grade_enq_budget 590
set grade_apb_budget 4500
