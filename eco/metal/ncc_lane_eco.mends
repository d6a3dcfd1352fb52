# Timing mends of the metal-only drill at 0.888 ns (ncc_lane_eco_spare_maxnum), read by
# scripts/spare_map.py --mends after the plan. Net and cell names are those of the spare
# level ncc_lane_eco_spare. Each mend keeps the logic function of every net; the ECO
# netlist is proved against the patched RTL as a whole.
#
# Lane 1, wide adder. The special value registers read the special flag of the adder
# through old cells that stand far from the spares: remap4510, an AOI21x1 that makes
# _20381_ = !((net3948 & _03448_) | F) from the new NaN flag F, then AND2x2 _40590_
# (_20433_ = _20381_ & P, 23 loads), AND2x2 _40592_ (_20381_ & !P) and the inverters
# _40620_ (_20463_) and _40621_ (_20464_), P being the max pick. In round 16 they were
# 116 ps after the spare OA21 that makes F (-35.8 ps in the flow, -21.6 ps at sign-off).
# Copies made from spares take X = (net3948 & _03448_) | F once, in an x2 AO21 beside
# the OA21, and give the registers
#   _20463_ = X | !P  (eight OA22 of bits 23 to 30)
#   _20464_ = X | P   (the same eight OA22)
# from OR terms next to the registers. With every reader of _20463_ and _20464_ moved,
# the map cuts _40620_ and _40621_ off their wires, which then carry the copies; those two
# inverters are left with no load, and _40590_ and _40592_ lose a pin each. (A branch of
# _20463_ kept for one register left a dead end under the held M4.) A copy !(X | !P) of
# _20433_ from a NOR2x1 in g31 for the six AO32 east of x = 60 um came 15 ps later than
# _40590_ (round 23); the copy further down reads _20381_ itself.
maxnum_cell maxnum_lane1_wide_301 AO21x2 {A1 net3948 A2 _03448_ B maxnum_lane1_wide_6_y} maxnum_lane1_wide_301_y {remap4510}
maxnum_cell maxnum_lane1_wide_304 INVx1 {A maxnum_lane1_wide_4_y} maxnum_lane1_wide_304_y {_40591_}
maxnum_cell maxnum_lane1_wide_302 OR2x2 {A maxnum_lane1_wide_301_y B maxnum_lane1_wide_304_y} maxnum_lane1_wide_302_y {_40620_}
maxnum_cell maxnum_lane1_wide_303 OR2x2 {A maxnum_lane1_wide_301_y B maxnum_lane1_wide_4_y} maxnum_lane1_wide_303_y {_40621_}
maxnum_rewire {_40622_} A2 _20463_ maxnum_lane1_wide_302_y
maxnum_rewire {_40623_} A2 _20463_ maxnum_lane1_wide_302_y
maxnum_rewire {_40624_} A2 _20463_ maxnum_lane1_wide_302_y
maxnum_rewire {_40625_} A2 _20463_ maxnum_lane1_wide_302_y
maxnum_rewire {_40626_} A2 _20463_ maxnum_lane1_wide_302_y
maxnum_rewire {_40627_} A2 _20463_ maxnum_lane1_wide_302_y
maxnum_rewire {_40628_} B2 _20463_ maxnum_lane1_wide_302_y
maxnum_rewire {_40629_} A1 _20463_ maxnum_lane1_wide_302_y
maxnum_rewire {_40622_} B1 _20464_ maxnum_lane1_wide_303_y
maxnum_rewire {_40623_} B2 _20464_ maxnum_lane1_wide_303_y
maxnum_rewire {_40624_} B2 _20464_ maxnum_lane1_wide_303_y
maxnum_rewire {_40625_} B1 _20464_ maxnum_lane1_wide_303_y
maxnum_rewire {_40626_} B1 _20464_ maxnum_lane1_wide_303_y
maxnum_rewire {_40627_} B2 _20464_ maxnum_lane1_wide_303_y
maxnum_rewire {_40628_} A2 _20464_ maxnum_lane1_wide_303_y
maxnum_rewire {_40629_} B2 _20464_ maxnum_lane1_wide_303_y

# The six AO32 east of x = 60 um that read _20433_ (bits 15 to 21 but 19) take a copy of it,
# !NAND2(!X, P), from an AOI22 (B2 high) that makes !X from the flag beside the OA21, a NAND2
# and an INVx2, all in g31, 5 to 7 um from those AO32. _40590_ keeps the 16 others, and its
# AND2x2 drove 23 loads with an 88 ps edge, so that bit 16 stood at -4.3 ps in the flow's own
# timing and its partition view carried that as a minimum period at the top (round 27).
# A NAND2 that read _20381_ itself made remap4510 12 ps slower for every other reader
# (round 28: -1.4 ps), and a NOR2 !(X | P) for the _20435_ pins of bits 16, 17 and 20 came
# later than _40592_ (round 29). _40612_/B1 stays, with no free M2 track for a via to a new
# net (round 22).
maxnum_cell maxnum_lane1_wide_309 AOI21x1 {A1 net3948 A2 _03448_ B maxnum_lane1_wide_6_y} maxnum_lane1_wide_309_y {remap4510}
maxnum_cell maxnum_lane1_wide_306 NAND2x1 {A maxnum_lane1_wide_309_y B maxnum_lane1_wide_4_y} maxnum_lane1_wide_306_y {remap4510}
maxnum_cell maxnum_lane1_wide_307 INVx1 {A maxnum_lane1_wide_306_y} maxnum_lane1_wide_307_y {_40590_}
maxnum_rewire {_40608_} A1 _20433_ maxnum_lane1_wide_307_y
maxnum_rewire {_40609_} B1 _20433_ maxnum_lane1_wide_307_y
maxnum_rewire {_40610_} B1 _20433_ maxnum_lane1_wide_307_y
maxnum_rewire {_40611_} A1 _20433_ maxnum_lane1_wide_307_y
maxnum_rewire {_40613_} A1 _20433_ maxnum_lane1_wide_307_y
maxnum_rewire {_40614_} A1 _20433_ maxnum_lane1_wide_307_y

# Where the copies go: X beside the OA21 in g31, which keeps F's wire short; the OR terms
# and the inverter of P in g24, 4 to 7 um from the OA22. The buffer that the push-in puts
# before the max pick's and the sign's readers of _20370_ (maxnum_lane1_wide_202) stays in
# g31 beside the flag's own reader, so that _20370_ has no branch to g24: weighed by wire
# alone, the map put it in g24 beside those readers, and remap6047 kept 98 ps (round 24).
# It is the group's BUFx2: as an XOR2 with B low it took 66 ps (round 25). Round 22 left the choice of group to the map for X: an AOI22 in g24 then took F
# over 14 um and drove three copies at x1, and the OA22 gained only 14 ps.
maxnum_group maxnum_lane1_wide_6 g31
# The adder's other gates stay where round 27 put them: with a NOR2 copy the map moved the
# max pick's AO21 to g31, 14 um from its AND3, and bit 22 lost 12 ps on that path (round 29).
maxnum_group maxnum_lane1_wide_3 g24
maxnum_group maxnum_lane1_wide_4 g24
maxnum_group maxnum_lane1_wide_7 g31
maxnum_group maxnum_lane1_wide_8 g24
maxnum_group maxnum_lane1_wide_9 g24
maxnum_group maxnum_lane1_wide_10 g31
maxnum_group maxnum_lane1_wide_202 g31
maxnum_realise maxnum_lane1_wide_202 buf
maxnum_group maxnum_lane1_wide_301 g31
maxnum_group maxnum_lane1_wide_302 g24
maxnum_group maxnum_lane1_wide_303 g24
maxnum_group maxnum_lane1_wide_304 g24
maxnum_group maxnum_lane1_wide_306 g31
maxnum_group maxnum_lane1_wide_307 g31
maxnum_group maxnum_lane1_wide_309 g31
maxnum_weight maxnum_lane1_wide_6_y 0
maxnum_weight maxnum_lane1_wide_301_y 0
maxnum_weight maxnum_lane1_wide_302_y 0
maxnum_weight maxnum_lane1_wide_303_y 0
maxnum_weight maxnum_lane1_wide_306_y 0
maxnum_weight maxnum_lane1_wide_307_y 0
maxnum_weight maxnum_lane1_wide_309_y 0

# The NaN flag's AND3 of both operands' terms (maxnum_lane1_wide_5) is the group's AND3x1
# LVT: made of a NAND3 and an inverter it took 66 ps on the path of _20314_ to the flag
# (round 26: -16.1 ps in the flow's own timing at the AO32 of bit 16). The sign's AO31,
# which has over 100 ps to spare, leaves that AND3 to it.
maxnum_group maxnum_lane1_wide_5 g31
maxnum_realise maxnum_lane1_wide_5 and3

# Lane 1, narrow adder. Its NaN flag leaves OR5x1 _40067_ (_19904_) through the AO32
# _40133_ for the OA21 in g30, while the max pick's NAND2 and the sign's AO21 read
# _19904_ in g23, 14 um the other way: 124 ps for the OR5 and 89 ps for the AO32 on its
# slow edge (round 25: -4.6 ps in the flow's own timing). Those two readers go to g30
# beside the flag's AND3, so that _19904_ runs one way only.
maxnum_group maxnum_lane1_low_3 g30
maxnum_group maxnum_lane1_low_9 g30

# Lane 0, wide adder. The sign register's new OR term stood in g08, 17 um from the old sign
# gate _39589_ (an AO32x1) and 13 um back to the register, at -0.5 ps in the flow's own timing
# (round 31). Made of the OA21 with B high instead of an AO21, it can take g07's OA21, 14 um
# and 10 um away. The adder's other gates keep the groups of round 31 (holding the max pick's
# AND3 in g15 as well moved half of them, and its path lost 5 ps, round 32).
maxnum_realise maxnum_lane0_wide_11 and3_or
maxnum_group maxnum_lane0_wide_11 g07 g08
maxnum_group maxnum_lane0_wide_1 g15
maxnum_group maxnum_lane0_wide_2 g15
maxnum_group maxnum_lane0_wide_3 g15
maxnum_group maxnum_lane0_wide_4 g07
maxnum_group maxnum_lane0_wide_5 g07 g14
maxnum_group maxnum_lane0_wide_8 g08
maxnum_group maxnum_lane0_wide_9 g15
maxnum_group maxnum_lane0_wide_10 g08
maxnum_group maxnum_lane0_wide_101 g15
maxnum_group maxnum_lane0_wide_102 g07
