# Release 1.5: metal-only change on the release 1.4 base
#
# Each line moves one pin to a net: connect INSTANCE PIN NET. NET written as
# @INSTANCE/PIN is the net on that pin of the base. Cell names are those of the
# synthesized netlist, which the layout keeps; the routed nets of the base are
# found through the pins that drive them, because repair buffers rename nets.

# Filter reset value 3'b011
# Bit 2 of each link's filter register loads the inverse of the net on its
# OAI22's B2 pin. That net was ~request_data[2] & ~rst, so a reset loaded 1.
# It becomes ~request_data[2] | rst, so a reset loads 0 and a write still
# loads request_data[2].
connect spare_117_or2 A @\u_config.request_data[2]$_DFFE_PP_/QN
connect spare_117_or2 B @_254974_/B
connect spare_117_or2 Y eco_filter_load
connect _254978_ B2 eco_filter_load
connect _254983_ B2 eco_filter_load
connect _254988_ B2 eco_filter_load
connect _254993_ B2 eco_filter_load

# Revision register at 8'h42
# A read of 8'h42 is request_kind 0 with request_address 0100_0010. The
# address terms come from the existing decode: address bits 7 to 4 equal to
# 4'b0100, bits 3 and 2 low, bit 1 high and bit 0 low.
connect spare_120_nand2_0 A @_149361_/Y
connect spare_120_nand2_0 B @_164020_/Y
connect spare_120_nand2_0 Y eco_revision_high_n
connect spare_120_nand2_1 A @_148676_/Y
connect spare_120_nand2_1 B @\u_config.request_address[0]$_DFFE_PP_/QN
connect spare_120_nand2_1 Y eco_revision_low_n
connect spare_120_nor2_0 A eco_revision_high_n
connect spare_120_nor2_0 B eco_revision_low_n
connect spare_120_nor2_0 Y eco_revision_address
connect spare_120_and2 A eco_revision_address
connect spare_120_and2 B @_180279_/Y
connect spare_120_and2 Y eco_revision_read

# Such a read was refused (status 2'b01) with data 0. Status bit 0 of both
# reply entries now clears and data bit 0 sets for it. The data bit's OR2 is
# at LVT, because its path from the request address is among the longest of
# the block (10.7 ps of setup at SS with an RVT OR2 in trial e6).
connect spare_101_inv_0 A eco_revision_read
connect spare_101_inv_0 Y eco_revision_read_n
connect spare_101_and2 A @_248745_/Y
connect spare_101_and2 B eco_revision_read_n
connect spare_101_and2 Y eco_reply_status_0
connect \u_config.entry_status[0][0]$_DFFE_PP_ D eco_reply_status_0
connect \u_config.entry_status[1][0]$_DFFE_PP_ D eco_reply_status_0
connect spare_118_or2 A @_255956_/Y
connect spare_118_or2 B eco_revision_read
connect spare_118_or2 Y eco_reply_data_0
connect \u_config.entry_data[0][0]$_DFFE_PP_ D eco_reply_data_0
connect \u_config.entry_data[1][0]$_DFFE_PP_ D eco_reply_data_0
