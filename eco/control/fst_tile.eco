# ==============================================================================
# fst_tile.eco  Control patch of the tile's metal-only stage
# ==============================================================================
# D of a spare flip-flop moves from the low tie net to the high one. Its QN
# drives only the scan chain, and in functional mode its value is never
# read, so no function changes, yet both tie nets of the group are routed
# again.
level   fst_tile
change  Control: spare_3_flop_0 pin D moves from spare_3_low to spare_3_high, no function change.

spare   spare_3_flop_0  D  spare_3_low  spare_3_high
