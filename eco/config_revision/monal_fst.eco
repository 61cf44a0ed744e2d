# ==============================================================================
# monal_fst.eco  Layout revision in CONFIG, on the top's spare gates
# ==============================================================================
level   monal_fst
change  CONFIG bits 15:8 read the metal revision, 1 (the RTL change in rtl.patch).
change  cross_rdata_q[b] for b = 8, 9, 10 loads D | (access & ~cross_write_q & word == 1 & revision bit b).
change  Each revision bit is a NOR2 whose B pin is on its group's low tie net for 1 and on the high tie net for 0.

# The select reuses the read decode of release 1.0: net3328 and net3573 are
# cross_word_q[13:4] == 0, _04914_ is cross_word_q[3:0] == 1, _00202_ is the
# QN of cross_write_q and _04780_ is access. _01913_, _01912_ and _01911_ are
# the D inputs of cross_rdata_q[8], [9] and [10].

# ------------------------------------------------------------------------------
# New nets
# ------------------------------------------------------------------------------
net  eco_config_upper_n
net  eco_config_lower_n
net  eco_config_select
net  eco_config_read_n
net  eco_config_revision_8
net  eco_config_revision_9
net  eco_config_revision_10
net  eco_config_rdata_n_8
net  eco_config_rdata_n_9
net  eco_config_rdata_n_10
net  eco_config_rdata_8
net  eco_config_rdata_9
net  eco_config_rdata_10

# ------------------------------------------------------------------------------
# Select, in groups 16 and 1 beside the register port
# ------------------------------------------------------------------------------
# kind  cell                pin  from            to
spare   spare_16_nand_0     A    spare_16_high   net3328
spare   spare_16_nand_0     B    spare_16_high   net3573
spare   spare_16_nand_0     Y    -               eco_config_upper_n
spare   spare_16_nand_1     A    spare_16_high   _04914_
spare   spare_16_nand_1     B    spare_16_high   _00202_
spare   spare_16_nand_1     Y    -               eco_config_lower_n
spare   spare_16_nor_0      A    spare_16_low    eco_config_upper_n
spare   spare_16_nor_0      B    spare_16_low    eco_config_lower_n
spare   spare_16_nor_0      Y    -               eco_config_select
spare   spare_1_nand_0      A    spare_1_high    eco_config_select
spare   spare_1_nand_0      B    spare_1_high    _04780_
spare   spare_1_nand_0      Y    -               eco_config_read_n

# ------------------------------------------------------------------------------
# Bit 8, revision 1, in group 1
# ------------------------------------------------------------------------------
spare   spare_1_nor_0       A    spare_1_low     eco_config_read_n
spare   spare_1_nor_0       Y    -               eco_config_revision_8
spare   spare_1_nor_1       A    spare_1_low     _01913_
spare   spare_1_nor_1       B    spare_1_low     eco_config_revision_8
spare   spare_1_nor_1       Y    -               eco_config_rdata_n_8
spare   spare_1_inverter_0  A    spare_1_low     eco_config_rdata_n_8
spare   spare_1_inverter_0  Y    -               eco_config_rdata_8
input   u_register_port.cross_rdata_q[8]$_SDFFCE_PP0P_   D  _01913_  eco_config_rdata_8

# ------------------------------------------------------------------------------
# Bit 9, revision 0, in groups 16 and 2
# ------------------------------------------------------------------------------
spare   spare_16_nor_1      A    spare_16_low    eco_config_read_n
spare   spare_16_nor_1      B    spare_16_low    spare_16_high
spare   spare_16_nor_1      Y    -               eco_config_revision_9
spare   spare_2_nor_0       A    spare_2_low     _01912_
spare   spare_2_nor_0       B    spare_2_low     eco_config_revision_9
spare   spare_2_nor_0       Y    -               eco_config_rdata_n_9
spare   spare_2_inverter_0  A    spare_2_low     eco_config_rdata_n_9
spare   spare_2_inverter_0  Y    -               eco_config_rdata_9
input   u_register_port.cross_rdata_q[9]$_SDFFCE_PP0P_   D  _01912_  eco_config_rdata_9

# ------------------------------------------------------------------------------
# Bit 10, revision 0, in group 17
# ------------------------------------------------------------------------------
spare   spare_17_nor_0      A    spare_17_low    eco_config_read_n
spare   spare_17_nor_0      B    spare_17_low    spare_17_high
spare   spare_17_nor_0      Y    -               eco_config_revision_10
spare   spare_17_nor_1      A    spare_17_low    _01911_
spare   spare_17_nor_1      B    spare_17_low    eco_config_revision_10
spare   spare_17_nor_1      Y    -               eco_config_rdata_n_10
spare   spare_17_inverter_0 A    spare_17_low    eco_config_rdata_n_10
spare   spare_17_inverter_0 Y    -               eco_config_rdata_10
input   u_register_port.cross_rdata_q[10]$_SDFFCE_PP0P_  D  _01911_  eco_config_rdata_10
