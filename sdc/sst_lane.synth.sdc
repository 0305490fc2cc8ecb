# sst_lane synthesis margins

# Products
# Synthesis builds for area wherever its own estimate of the layout shows slack, and on release 1.5 its
# estimate met 9.091 ns where the flat layout missed by 0.744 ns from the operand registers into the
# product registers (runs/grade-r01.rst). Bound these paths at 7.0 ns here, so that the multipliers are
# built for speed. Synthesis alone reads this file: layout and sign-off time the same paths against the
# clock.
set_max_delay 7.0 -from [get_cells {in_x_q* in_y_q*}] -to [get_cells {u_corr.*_q*}]
