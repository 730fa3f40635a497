# Release 1.2: a STATUS write with bit 0 set clears bad_headers, and ID
# reads 0x4252_4302. Metal only, from the spare clusters beside the
# configuration block (39 and 40 at its registers, 31 and 47 one row of
# clusters away).
#
# The clear is decoded from nets that synthesis already built: _09363_ is
# in_valid and write_packet (a data word, since coef_stall needs address
# 0x1xxx), _10486_ is write_address[3:0] == 1, _10613_ is [7:4] == 0 and
# _10401_ is [13:10] == 0. The flops' QN outputs give the inverted address
# bits 8, 9, 14 and 15 and the inverted in_data[0].
#
# The counter's next state already falls to 0 on reset, through the reset
# inputs of its gates. Those inputs move to eco_headers_keep (not reset and
# no clear) and eco_headers_reset (reset or clear), so the clear reuses the
# reset's path into all eight bits.
#
# _10999_ is low when the readback fetches address 0, and feeds the ID's
# one bits. Bit 0 of the word register loses it through a tie to 1, and
# bit 1 gains it through a NAND with the inverted next state of that bit.

kind metal

# Pins that the list rewires, as the routed 1.1 top has them
expect _37334_ B net37991
expect _37355_ B net37991
expect _37337_ A2 net11323
expect _37342_ B net11323
expect _37346_ B net11323
expect _37349_ C net11323
expect _37330_ B net14757
expect _37340_ A net36931
expect _37345_ B net36931
expect u_cfg.word\[1\]$_DFFE_PP_ D _11153_
expect _33623_ D _10999_

# Spares, inputs tied and outputs open
expect spare_39_nand2_a A spare_39_high
expect spare_39_nand2_a B spare_39_high
expect spare_39_nand2_a Y -
expect spare_39_nand2_b A spare_39_high
expect spare_39_nand2_b B spare_39_high
expect spare_39_nand2_b Y -
expect spare_39_nor2_a A spare_39_low
expect spare_39_nor2_a B spare_39_low
expect spare_39_nor2_a Y -
expect spare_39_nor2_b A spare_39_low
expect spare_39_nor2_b B spare_39_low
expect spare_39_nor2_b Y -
expect spare_31_nand2_a A spare_31_high
expect spare_31_nand2_a B spare_31_high
expect spare_31_nand2_a Y -
expect spare_31_nand2_b A spare_31_high
expect spare_31_nand2_b B spare_31_high
expect spare_31_nand2_b Y -
expect spare_47_nand2_a A spare_47_high
expect spare_47_nand2_a B spare_47_high
expect spare_47_nand2_a Y -
expect spare_47_nor2_a A spare_47_low
expect spare_47_nor2_a B spare_47_low
expect spare_47_nor2_a Y -
expect spare_40_nor2_a A spare_40_low
expect spare_40_nor2_a B spare_40_low
expect spare_40_nor2_a Y -
expect spare_40_inv_x1 A spare_40_low
expect spare_40_inv_x1 Y -
expect spare_40_nand2_a A spare_40_high
expect spare_40_nand2_a B spare_40_high
expect spare_40_nand2_a Y -

# Source nets of the decode
expect u_cfg.write_address\[8\]$_DFF_P_ QN _04441_
expect u_cfg.write_address\[9\]$_DFF_P_ QN _04442_
expect u_cfg.write_address\[14\]$_DFF_P_ QN _04447_
expect u_cfg.write_address\[15\]$_DFF_P_ QN _04448_
expect u_cfg.in_data\[0\]$_DFFE_PP_ QN _02192_
expect _33161_ Y _10486_
expect _33265_ Y _10613_
expect _33076_ Y _10401_
expect _32039_ Y _09363_
expect _33622_ Y _10999_
expect _33754_ Y _11152_

net eco_low_addr_n
net eco_mid_addr_n
net eco_addr_8_9_n
net eco_addr_14_15_n
net eco_low_match
net eco_high_match
net eco_status_write_n
net eco_headers_clear
net eco_headers_keep
net eco_headers_reset
net eco_word_1

# Address 0x0001 with a data word: bits 7:0 and 13:10
disconnect spare_39_nand2_a A
disconnect spare_39_nand2_a B
connect spare_39_nand2_a A _10486_
connect spare_39_nand2_a B _10613_
connect spare_39_nand2_a Y eco_low_addr_n
disconnect spare_39_nand2_b A
disconnect spare_39_nand2_b B
connect spare_39_nand2_b A _10401_
connect spare_39_nand2_b B _09363_
connect spare_39_nand2_b Y eco_mid_addr_n
disconnect spare_39_nor2_a A
disconnect spare_39_nor2_a B
connect spare_39_nor2_a A eco_low_addr_n
connect spare_39_nor2_a B eco_mid_addr_n
connect spare_39_nor2_a Y eco_low_match

# Bits 9:8 and 15:14
disconnect spare_31_nand2_a A
disconnect spare_31_nand2_a B
connect spare_31_nand2_a A _04441_
connect spare_31_nand2_a B _04442_
connect spare_31_nand2_a Y eco_addr_8_9_n
disconnect spare_31_nand2_b A
disconnect spare_31_nand2_b B
connect spare_31_nand2_b A _04447_
connect spare_31_nand2_b B _04448_
connect spare_31_nand2_b Y eco_addr_14_15_n
disconnect spare_39_nor2_b A
disconnect spare_39_nor2_b B
connect spare_39_nor2_b A eco_addr_8_9_n
connect spare_39_nor2_b B eco_addr_14_15_n
connect spare_39_nor2_b Y eco_high_match

# The clear, with bit 0 of the data word
disconnect spare_47_nand2_a A
disconnect spare_47_nand2_a B
connect spare_47_nand2_a A eco_low_match
connect spare_47_nand2_a B eco_high_match
connect spare_47_nand2_a Y eco_status_write_n
disconnect spare_47_nor2_a A
disconnect spare_47_nor2_a B
connect spare_47_nor2_a A eco_status_write_n
connect spare_47_nor2_a B _02192_
connect spare_47_nor2_a Y eco_headers_clear

# Reset or clear into the counter's gates
disconnect spare_40_nor2_a A
disconnect spare_40_nor2_a B
connect spare_40_nor2_a A net37991
connect spare_40_nor2_a B eco_headers_clear
connect spare_40_nor2_a Y eco_headers_keep
disconnect spare_40_inv_x1 A
connect spare_40_inv_x1 A eco_headers_keep
connect spare_40_inv_x1 Y eco_headers_reset

disconnect _37334_ B
connect _37334_ B eco_headers_reset
disconnect _37355_ B
connect _37355_ B eco_headers_reset
disconnect _37337_ A2
connect _37337_ A2 eco_headers_keep
disconnect _37342_ B
connect _37342_ B eco_headers_keep
disconnect _37346_ B
connect _37346_ B eco_headers_keep
disconnect _37349_ C
connect _37349_ C eco_headers_keep
disconnect _37330_ B
connect _37330_ B eco_headers_keep
disconnect _37340_ A
connect _37340_ A eco_headers_keep
disconnect _37345_ B
connect _37345_ B eco_headers_keep

# ID 0x4252_4302: bit 0 of the fetched word drops the ID term, bit 1 takes it
disconnect _33623_ D
connect _33623_ D spare_40_high
disconnect spare_40_nand2_a A
disconnect spare_40_nand2_a B
connect spare_40_nand2_a A _11152_
connect spare_40_nand2_a B _10999_
connect spare_40_nand2_a Y eco_word_1
disconnect u_cfg.word\[1\]$_DFFE_PP_ D
connect u_cfg.word\[1\]$_DFFE_PP_ D eco_word_1
