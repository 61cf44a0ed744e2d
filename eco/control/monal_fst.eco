# ==============================================================================
# monal_fst.eco  Control patch of the top's metal-only stage
# ==============================================================================
# D of a spare flip-flop moves from the low tie net to the high one. Its QN
# drives only the scan chain, and in functional mode its value is never
# read, so no function changes, yet both tie nets of the group are routed
# again.
level   monal_fst
change  Control: spare_7_flop_0 pin D moves from spare_7_low to spare_7_high, no function change.

spare   spare_7_flop_0  D  spare_7_low  spare_7_high
