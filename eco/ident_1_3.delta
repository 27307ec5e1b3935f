# ==============================================================================
# ident.delta : identity read on ring group 6, in spare cell types
# ==============================================================================
# Nets are the spare base's, as the router's database names them. The delta
# gates take spare instances of their type, and tie:rev[j] is bit j of the
# revision byte on the TIEHI or TIELO net of the gate's own group.
#
# These names are those of release 1.3's spare base. No target reads this
# file now: it runs at commit e0d3d6a, where it is eco/ident.delta, and
# ident.delta holds the delta on the spare base of release 1.7.

# ------------------------------------------------------------------------------
# Group 6 decode
# ------------------------------------------------------------------------------

gate pair_n           nand2  A=_08326_ B=_08315_ OUT=ident_pair_n
gate group6           nor2   A=ident_pair_n B=_08314_ OUT=ident_group6
gate reserved_clear   nor2   A=_10677_ B=_10674_ OUT=ident_reserved_clear
gate group6_clear_n   nand2  A=ident_group6 B=ident_reserved_clear OUT=ident_group6_clear_n
gate group6_clear     inv1   A=ident_group6_clear_n OUT=ident_group6_clear

# ------------------------------------------------------------------------------
# Replace at positions 3 and 4
# ------------------------------------------------------------------------------

# The AND4 output _08354_ is the replace condition before forward, own and
# read are applied, so group 6 is added there with one cut.
gate far              nand2  A=_01792_ B=_01793_ OUT=ident_far
gate low_n            aoi22  A1=_08317_ A2=_08320_ B1=_08331_ B2=_08337_ OUT=ident_low_n
gate position34       nor2   A=ident_low_n B=ident_far OUT=ident_position34
gate replace_n        aoi22  A1=_08354_ A2=tie:1 B1=ident_group6_clear B2=ident_position34 OUT=ident_replace_n
gate replace          inv1   A=ident_replace_n OUT=ident_replace
move _47226_ A ident_replace

# ------------------------------------------------------------------------------
# Frame check at position 5
# ------------------------------------------------------------------------------

# _46128_ is the frame-good term of the OR5 that gives the inverted alarm.
gate position5_n      nand2  A=_08336_ B=_08331_ OUT=ident_position5_n
gate position5        nor2   A=ident_position5_n B=ident_far OUT=ident_position5
gate read6_clear      nor2   A=ident_group6_clear_n B=_09441_ OUT=ident_read6_clear
gate frame_good_n     aoi22  A1=_46128_ A2=tie:1 B1=ident_read6_clear B2=ident_position5 OUT=ident_frame_good_n
gate frame_good       inv1   A=ident_frame_good_n OUT=ident_frame_good
move _80801_ C ident_frame_good

# ------------------------------------------------------------------------------
# Read word load
# ------------------------------------------------------------------------------

# _08381_ is the inverted read load and _08362_ the ring reset, so the select
# is low in reset as the buffer's own load value is.
gate load_live        nor2   A=_08381_ B=_08362_ OUT=ident_load_live
gate load6_n          nand2  A=ident_group6 B=ident_load_live OUT=ident_load6_n
gate load6            inv2   A=ident_load6_n OUT=ident_load6

# ------------------------------------------------------------------------------
# Identity byte 0xC1
# ------------------------------------------------------------------------------

gate identity0        nand2  A=_08420_ B=ident_load6_n OUT=ident_word0
move u_ring_node.read_buffer\[0\]$_SDFFE_PP0P_ D ident_word0
gate identity6        nand2  A=strict_eco_net_9 B=ident_load6_n OUT=ident_word6
move u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ D ident_word6
gate identity7_n      nor2   A=_08450_ B=ident_load6 OUT=ident_word7_n
gate identity7        inv1   A=ident_word7_n OUT=ident_word7
move u_ring_node.read_buffer\[7\]$_SDFFE_PP0P_ D ident_word7

# ------------------------------------------------------------------------------
# Revision byte
# ------------------------------------------------------------------------------

gate revision0_n      aoi22  A1=_08454_ A2=tie:1 B1=ident_load6 B2=tie:rev[0] OUT=ident_word8_n
gate revision0        inv1   A=ident_word8_n OUT=ident_word8
move u_ring_node.read_buffer\[8\]$_SDFFE_PP0P_ D ident_word8
gate revision1_n      aoi22  A1=_08457_ A2=tie:1 B1=ident_load6 B2=tie:rev[1] OUT=ident_word9_n
gate revision1        inv2   A=ident_word9_n OUT=ident_word9
move u_ring_node.read_buffer\[9\]$_SDFFE_PP0P_ D ident_word9
gate revision2_n      aoi22  A1=_08460_ A2=tie:1 B1=ident_load6 B2=tie:rev[2] OUT=ident_word10_n
gate revision2        inv1   A=ident_word10_n OUT=ident_word10
move u_ring_node.read_buffer\[10\]$_SDFFE_PP0P_ D ident_word10
gate revision3_n      aoi22  A1=_08463_ A2=tie:1 B1=ident_load6 B2=tie:rev[3] OUT=ident_word11_n
gate revision3        inv2   A=ident_word11_n OUT=ident_word11
move u_ring_node.read_buffer\[11\]$_SDFFE_PP0P_ D ident_word11
gate revision4_n      aoi22  A1=_08466_ A2=tie:1 B1=ident_load6 B2=tie:rev[4] OUT=ident_word12_n
gate revision4        inv1   A=ident_word12_n OUT=ident_word12
move u_ring_node.read_buffer\[12\]$_SDFFE_PP0P_ D ident_word12
gate revision5_n      aoi22  A1=_08469_ A2=tie:1 B1=ident_load6 B2=tie:rev[5] OUT=ident_word13_n
gate revision5        inv2   A=ident_word13_n OUT=ident_word13
move u_ring_node.read_buffer\[13\]$_SDFFE_PP0P_ D ident_word13
gate revision6_n      aoi22  A1=_08472_ A2=tie:1 B1=ident_load6 B2=tie:rev[6] OUT=ident_word14_n
gate revision6        inv1   A=ident_word14_n OUT=ident_word14
move u_ring_node.read_buffer\[14\]$_SDFFE_PP0P_ D ident_word14
gate revision7_n      aoi22  A1=_08475_ A2=tie:1 B1=ident_load6 B2=tie:rev[7] OUT=ident_word15_n
gate revision7        inv2   A=ident_word15_n OUT=ident_word15
move u_ring_node.read_buffer\[15\]$_SDFFE_PP0P_ D ident_word15
