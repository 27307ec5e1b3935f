# ==============================================================================
# ident.delta : identity read on ring group 6, in spare cell types
# ==============================================================================
# Nets are the spare base's, as the router's database names them. The delta
# gates take spare instances of their type, and tie:rev[j] is bit j of the
# revision byte on the TIEHI or TIELO net of the gate's own group.
#
# These names are those of release 1.6's spare base. No target reads this
# file now: it runs at commit 818f635, where it is eco/ident.delta, and
# ident.delta holds the delta on the spare base of release 1.7.

# ------------------------------------------------------------------------------
# Group 6 decode
# ------------------------------------------------------------------------------

gate pair_n           nand2  A=_08321_ B=_08322_ OUT=ident_pair_n
gate group6           nor2   A=ident_pair_n B=_08320_ OUT=ident_group6
gate reserved_clear   nor2   A=_08361_ B=_08360_ OUT=ident_reserved_clear
gate group6_clear_n   nand2  A=ident_group6 B=ident_reserved_clear OUT=ident_group6_clear_n
gate group6_clear     inv1   A=ident_group6_clear_n OUT=ident_group6_clear

# ------------------------------------------------------------------------------
# Replace at positions 3 and 4
# ------------------------------------------------------------------------------

# The base has no net for the replace condition alone. Its select _08393_ is
# the inverse of the OR3 output _08370_, whose term _08368_ is low for a
# forwarded read of this node, so group 6 is ORed in behind the select, and
# every load of the select and of its inverse is moved.
gate far              nand2  A=_01792_ B=_01793_ OUT=ident_far
gate low_n            aoi22  A1=_08327_ A2=_08315_ B1=_08317_ B2=_09433_ OUT=ident_low_n
gate position34       nor2   A=ident_low_n B=ident_far OUT=ident_position34
gate window6_n        nand2  A=ident_group6_clear B=ident_position34 OUT=ident_window6_n
gate read6_window     nor2   A=ident_window6_n B=_08368_ OUT=ident_read6_window
gate replace_n        nor2   A=_08393_ B=ident_read6_window OUT=ident_replace_n
gate replace          inv1   A=ident_replace_n OUT=ident_replace
move _47564_ C ident_replace
move _47541_ B ident_replace_n
move _47544_ A ident_replace_n

# ------------------------------------------------------------------------------
# Frame check at position 5
# ------------------------------------------------------------------------------

# _46432_ is the frame-good term of the OR4 that gives the inverted alarm.
gate position5_n      nand2  A=_08331_ B=_08317_ OUT=ident_position5_n
gate position5        nor2   A=ident_position5_n B=ident_far OUT=ident_position5
gate read6_clear      nor2   A=ident_group6_clear_n B=_08367_ OUT=ident_read6_clear
gate frame_good_n     aoi22  A1=_46432_ A2=tie:1 B1=ident_read6_clear B2=ident_position5 OUT=ident_frame_good_n
gate frame_good       inv1   A=ident_frame_good_n OUT=ident_frame_good
move _80943_ A ident_frame_good

# ------------------------------------------------------------------------------
# Read word load
# ------------------------------------------------------------------------------

# _08392_ is the inverted read load and _08373_ the ring reset, so the select
# is low in reset as the buffer's own load value is.
gate load_live        nor2   A=_08392_ B=_08373_ OUT=ident_load_live
gate load6_n          nand2  A=ident_group6 B=ident_load_live OUT=ident_load6_n
gate load6            inv2   A=ident_load6_n OUT=ident_load6

# ------------------------------------------------------------------------------
# Identity byte 0xC1
# ------------------------------------------------------------------------------

gate identity0        nand2  A=_08418_ B=ident_load6_n OUT=ident_word0
move u_ring_node.read_buffer\[0\]$_SDFFE_PP0P_ D ident_word0
# Bit 6's word comes through the OA211 strict_eco_cell_32 and an inverter,
# and the nets on both sides of the inverter reach M5, where a cut would
# leave a via pad with no wire. Group 6 therefore enters at the OA211's C
# input, whose net lies on M2 and M3 alone.
gate identity6_n      nand2  A=strict_eco_net_26 B=ident_load6_n OUT=ident_word6_n
gate identity6        inv1   A=ident_word6_n OUT=ident_word6
move strict_eco_cell_32 C ident_word6
gate identity7_n      nor2   A=_08450_ B=ident_load6 OUT=ident_word7_n
gate identity7        inv1   A=ident_word7_n OUT=ident_word7
move u_ring_node.read_buffer\[7\]$_SDFFE_PP0P_ D ident_word7

# ------------------------------------------------------------------------------
# Revision byte
# ------------------------------------------------------------------------------

gate revision0_n      aoi22  A1=_08453_ A2=tie:1 B1=ident_load6 B2=tie:rev[0] OUT=ident_word8_n
gate revision0        inv1   A=ident_word8_n OUT=ident_word8
move u_ring_node.read_buffer\[8\]$_SDFFE_PP0P_ D ident_word8
gate revision1_n      aoi22  A1=_08456_ A2=tie:1 B1=ident_load6 B2=tie:rev[1] OUT=ident_word9_n
gate revision1        inv2   A=ident_word9_n OUT=ident_word9
move u_ring_node.read_buffer\[9\]$_SDFFE_PP0P_ D ident_word9
gate revision2_n      aoi22  A1=_08459_ A2=tie:1 B1=ident_load6 B2=tie:rev[2] OUT=ident_word10_n
gate revision2        inv1   A=ident_word10_n OUT=ident_word10
move u_ring_node.read_buffer\[10\]$_SDFFE_PP0P_ D ident_word10
gate revision3_n      aoi22  A1=_08462_ A2=tie:1 B1=ident_load6 B2=tie:rev[3] OUT=ident_word11_n
gate revision3        inv2   A=ident_word11_n OUT=ident_word11
move u_ring_node.read_buffer\[11\]$_SDFFE_PP0P_ D ident_word11
gate revision4_n      aoi22  A1=_08465_ A2=tie:1 B1=ident_load6 B2=tie:rev[4] OUT=ident_word12_n
gate revision4        inv1   A=ident_word12_n OUT=ident_word12
move u_ring_node.read_buffer\[12\]$_SDFFE_PP0P_ D ident_word12
gate revision5_n      aoi22  A1=_08468_ A2=tie:1 B1=ident_load6 B2=tie:rev[5] OUT=ident_word13_n
gate revision5        inv2   A=ident_word13_n OUT=ident_word13
move u_ring_node.read_buffer\[13\]$_SDFFE_PP0P_ D ident_word13
gate revision6_n      aoi22  A1=_08471_ A2=tie:1 B1=ident_load6 B2=tie:rev[6] OUT=ident_word14_n
gate revision6        inv1   A=ident_word14_n OUT=ident_word14
move u_ring_node.read_buffer\[14\]$_SDFFE_PP0P_ D ident_word14
gate revision7_n      aoi22  A1=_08474_ A2=tie:1 B1=ident_load6 B2=tie:rev[7] OUT=ident_word15_n
gate revision7        inv2   A=ident_word15_n OUT=ident_word15
move u_ring_node.read_buffer\[15\]$_SDFFE_PP0P_ D ident_word15
