# ==============================================================================
# monal_fst.eco  Control patch of the top's metal-only stage
# ==============================================================================
# One input of a spare NAND2 moves from the high tie net to the low one. The
# gate's output is open, so no function changes, yet both tie nets of the
# group are routed again.
level   monal_fst
change  Control: spare_7_nand_0 pin A moves from spare_7_high to spare_7_low, no function change.

spare   spare_7_nand_0  A  spare_7_high  spare_7_low
