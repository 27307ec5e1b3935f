# ==============================================================================
# ident.delta : identity read on ring group 6, in spare cell types
# ==============================================================================
# Nets are the spare base's, as the router's database names them. The delta
# gates take spare instances of their type, and tie:rev[j] is bit j of the
# revision byte on the TIEHI or TIELO net of the gate's own group. The names
# were carried from release 1.6's spare base (ident_1_6.delta) by
# scripts/ident_remap.py, which matches each net by its function. The cuts of
# the replace select, the frame check and identity bits 0 and 6, and the
# position decode's low term, were drawn again for this base, whose logic
# or wiring there differs, and scripts/ident_delta.py proves the result.

# ------------------------------------------------------------------------------
# Group 6 decode
# ------------------------------------------------------------------------------

gate pair_n           nand2  A=_08333_ B=_08334_ OUT=ident_pair_n
gate group6           nor2   A=ident_pair_n B=_08332_ OUT=ident_group6
gate reserved_clear   nor2   A=_09469_ B=_09470_ OUT=ident_reserved_clear
gate group6_clear_n   nand2  A=ident_group6 B=ident_reserved_clear OUT=ident_group6_clear_n
gate group6_clear     inv1   A=ident_group6_clear_n OUT=ident_group6_clear

# ------------------------------------------------------------------------------
# Replace at positions 3 and 4
# ------------------------------------------------------------------------------

# The base has no net for the replace condition alone. Its select _08402_
# (an OA211) is low while the OR4 output _08400_ is high, and that OR4's
# terms _08341_, _08395_ and _08399_ are all low for a forwarded read of this
# node, so group 6 is ORed in behind the select, and every load of the
# select is moved. The base has no net for position bits 0 and 1 both low,
# so a NOR2 of their true values gives it. Position bits 3 and 4 are taken
# from their inverters, whose nets lie on M2 to M4, and not from the flops'
# outputs, whose wiring reaches M5: a tap on bit 3's output left a corner
# spacing fault on M3 against _08422_.
gate far_n            nor2   A=_08250_ B=_08394_ OUT=ident_far_n
gate far              inv1   A=ident_far_n OUT=ident_far
gate low01            nor2   A=_08251_ B=_08252_ OUT=ident_low01
gate low_n            aoi22  A1=_08421_ A2=_08253_ B1=_08249_ B2=ident_low01 OUT=ident_low_n
gate position34       nor2   A=ident_low_n B=ident_far OUT=ident_position34
gate window6_n        nand2  A=ident_group6_clear B=ident_position34 OUT=ident_window6_n
gate window6_read     nor2   A=ident_window6_n B=_08341_ OUT=ident_window6_read
gate forward_rest     nor2   A=_08395_ B=_08399_ OUT=ident_forward_rest
gate replace_n        aoi22  A1=_08402_ A2=tie:1 B1=ident_window6_read B2=ident_forward_rest OUT=ident_replace_n
gate replace          inv1   A=ident_replace_n OUT=ident_replace
move _47637_ B ident_replace
move _47639_ A ident_replace
move _47663_ B ident_replace

# ------------------------------------------------------------------------------
# Frame check at position 5
# ------------------------------------------------------------------------------

# _08329_ is the C term of the AO221 _81165_, whose output is ORed into the
# inverted alarm, so a group 6 read at position 5 is ORed in there.
gate position5_n      nand2  A=_08349_ B=_08249_ OUT=ident_position5_n
gate position5        nor2   A=ident_position5_n B=ident_far OUT=ident_position5
gate read6_clear      nor2   A=ident_group6_clear_n B=_08395_ OUT=ident_read6_clear
gate frame_good_n     aoi22  A1=_08329_ A2=tie:1 B1=ident_read6_clear B2=ident_position5 OUT=ident_frame_good_n
gate frame_good       inv1   A=ident_frame_good_n OUT=ident_frame_good
move _81165_ C ident_frame_good

# ------------------------------------------------------------------------------
# Read word load
# ------------------------------------------------------------------------------

# _08427_ is the inverted read load and _08328_ the ring reset, so the select
# is low in reset as the buffer's own load value is.
gate load_live        nor2   A=_08427_ B=_08328_ OUT=ident_load_live
gate load6_n          nand2  A=ident_group6 B=ident_load_live OUT=ident_load6_n
gate load6            inv2   A=ident_load6_n OUT=ident_load6

# ------------------------------------------------------------------------------
# Identity byte 0xC1
# ------------------------------------------------------------------------------

# Bit 0's word comes through the inverter _47686_, whose output reaches M5,
# where a cut would leave a via pad with no wire. Group 6 therefore enters
# at the inverter's input, whose net lies on M1 and M2 alone.
gate identity0_n      nand2  A=_08451_ B=ident_load6_n OUT=ident_word0_n
gate identity0        inv1   A=ident_word0_n OUT=ident_word0
move _47686_ A ident_word0
# Bit 6's word comes through the OA211 strict_eco_cell_30 and an inverter,
# and the nets on both sides of the inverter reach M5, where a cut would
# leave a via pad with no wire. Group 6 therefore enters at the OA211's C
# input, whose net lies on M2 and M3 alone.
gate identity6_n      nand2  A=strict_eco_net_24 B=ident_load6_n OUT=ident_word6_n
gate identity6        inv1   A=ident_word6_n OUT=ident_word6
move strict_eco_cell_30 C ident_word6
gate identity7_n      nor2   A=_08481_ B=ident_load6 OUT=ident_word7_n
gate identity7        inv1   A=ident_word7_n OUT=ident_word7
move u_ring_node.read_buffer\[7\]$_SDFFE_PP0P_ D ident_word7

# ------------------------------------------------------------------------------
# Revision byte
# ------------------------------------------------------------------------------

gate revision0_n      aoi22  A1=_08484_ A2=tie:1 B1=ident_load6 B2=tie:rev[0] OUT=ident_word8_n
gate revision0        inv1   A=ident_word8_n OUT=ident_word8
move u_ring_node.read_buffer\[8\]$_SDFFE_PP0P_ D ident_word8
gate revision1_n      aoi22  A1=_08487_ A2=tie:1 B1=ident_load6 B2=tie:rev[1] OUT=ident_word9_n
gate revision1        inv2   A=ident_word9_n OUT=ident_word9
move u_ring_node.read_buffer\[9\]$_SDFFE_PP0P_ D ident_word9
gate revision2_n      aoi22  A1=_08490_ A2=tie:1 B1=ident_load6 B2=tie:rev[2] OUT=ident_word10_n
gate revision2        inv1   A=ident_word10_n OUT=ident_word10
move u_ring_node.read_buffer\[10\]$_SDFFE_PP0P_ D ident_word10
gate revision3_n      aoi22  A1=_08493_ A2=tie:1 B1=ident_load6 B2=tie:rev[3] OUT=ident_word11_n
gate revision3        inv2   A=ident_word11_n OUT=ident_word11
move u_ring_node.read_buffer\[11\]$_SDFFE_PP0P_ D ident_word11
gate revision4_n      aoi22  A1=_08496_ A2=tie:1 B1=ident_load6 B2=tie:rev[4] OUT=ident_word12_n
gate revision4        inv1   A=ident_word12_n OUT=ident_word12
move u_ring_node.read_buffer\[12\]$_SDFFE_PP0P_ D ident_word12
gate revision5_n      aoi22  A1=_08499_ A2=tie:1 B1=ident_load6 B2=tie:rev[5] OUT=ident_word13_n
gate revision5        inv2   A=ident_word13_n OUT=ident_word13
move u_ring_node.read_buffer\[13\]$_SDFFE_PP0P_ D ident_word13
gate revision6_n      aoi22  A1=_08502_ A2=tie:1 B1=ident_load6 B2=tie:rev[6] OUT=ident_word14_n
gate revision6        inv1   A=ident_word14_n OUT=ident_word14
move u_ring_node.read_buffer\[14\]$_SDFFE_PP0P_ D ident_word14
gate revision7_n      aoi22  A1=_08505_ A2=tie:1 B1=ident_load6 B2=tie:rev[7] OUT=ident_word15_n
gate revision7        inv2   A=ident_word15_n OUT=ident_word15
move u_ring_node.read_buffer\[15\]$_SDFFE_PP0P_ D ident_word15
