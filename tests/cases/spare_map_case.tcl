maxnum_cell maxnum_lane0_wide_1 AND2x2 {A n_a B n_b} maxnum_lane0_wide_1_y {u_sink}
maxnum_rewire {u_sink} A n_old maxnum_lane0_wide_1_y
