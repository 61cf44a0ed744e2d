# ==============================================================================
# fst_tile.eco  Control patch of the tile's metal-only stage
# ==============================================================================
# One input of a spare NAND2 moves from the high tie net to the low one. The
# gate's output is open, so no function changes, yet both tie nets of the
# group are routed again.
level   fst_tile
change  Control: spare_3_nand_0 pin A moves from spare_3_high to spare_3_low, no function change.

spare   spare_3_nand_0  A  spare_3_high  spare_3_low
