maxnum_cell maxnum_lane0_wide_1 AND2x2 {A n_old B a} maxnum_lane0_wide_1_y {u_d}
maxnum_rewire {u_sink} A n_old maxnum_lane0_wide_1_y
