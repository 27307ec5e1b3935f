# Written by flow/eco_strict.tcl: the cells that the strict-window ECO adds and
# removes, each with its reason

[frozen]
except = [
    "_81150_",               # dead once the new cone of u_branch.stage2_in_window$_DFFE_PP_ was in
    "_47712_",               # dead once the new cone of u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ was in
    "_47709_",               # dead once the new cone of u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ was in
    "_47711_",               # dead once the new cone of u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ was in
    "_80449_",               # dead once the new cone of u_verdict_tracker.alarm_fill$_SDFF_PP0_ was in
    "_81172_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_81171_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_80445_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_80444_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_80448_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_80447_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
]

# Cells added, gates of the new cones and new scan flops:
#   strict_eco_cell_6                              INVx2_ASAP7_75t_L
#   strict_eco_cell_7                              AO332x1_ASAP7_75t_L
#   strict_eco_cell_13                             OR2x2_ASAP7_75t_L
#   strict_eco_cell_15                             NAND2x1_ASAP7_75t_L
#   strict_eco_cell_16                             OR2x2_ASAP7_75t_L
#   strict_eco_cell_18                             NAND2x1_ASAP7_75t_L
#   strict_eco_cell_21                             NAND2x1_ASAP7_75t_L
#   strict_eco_cell_22                             OR2x2_ASAP7_75t_L
#   strict_eco_cell_23                             OA332x1_ASAP7_75t_L
#   strict_eco_cell_26                             OR4x1_ASAP7_75t_L
#   strict_eco_cell_28                             OR4x1_ASAP7_75t_L
#   strict_eco_cell_29                             OA332x1_ASAP7_75t_L
#   strict_eco_cell_30                             OA211x2_ASAP7_75t_L
#   strict_eco_cell_31                             INVx1_ASAP7_75t_L
#   strict_eco_cell_35                             AO33x2_ASAP7_75t_L
#   strict_eco_cell_36                             OR4x1_ASAP7_75t_L
#   strict_eco_cell_40                             AO33x2_ASAP7_75t_L
#   strict_eco_cell_41                             AO331x1_ASAP7_75t_L
#   strict_eco_cell_44                             INVx1_ASAP7_75t_L
#   strict_eco_cell_46                             INVx1_ASAP7_75t_L
#   strict_eco_cell_47                             AO21x1_ASAP7_75t_L
#   strict_eco_cell_48                             OA21x2_ASAP7_75t_L
#   strict_eco_cell_49                             NOR2x1_ASAP7_75t_L
#   strict_eco_cell_52                             INVx1_ASAP7_75t_L
#   strict_eco_cell_53                             AO32x1_ASAP7_75t_L
#   strict_eco_cell_57                             AND2x2_ASAP7_75t_L
#   strict_eco_cell_58                             INVx1_ASAP7_75t_L
#   strict_eco_cell_59                             AO33x2_ASAP7_75t_L
#   strict_eco_cell_62                             INVx1_ASAP7_75t_L
#   strict_eco_cell_64                             INVx1_ASAP7_75t_L
#   strict_eco_cell_65                             AO32x1_ASAP7_75t_L
#   strict_eco_cell_67                             AO32x1_ASAP7_75t_L
#   u_cfg.strict$_SDFFE_PP0P_                      SDFHx1_ASAP7_75t_L
#   u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_    SDFHx1_ASAP7_75t_L
#   u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_       SDFHx1_ASAP7_75t_L

# Fillers removed from the sites of the new cells:
#   FILLER_30_1755       under strict_eco_cell_40
#   FILLER_30_1757       under strict_eco_cell_40
#   FILLER_30_1759       under strict_eco_cell_40
#   FILLER_30_1761       under strict_eco_cell_40
#   FILLER_30_1763       under strict_eco_cell_40
#   FILLER_37_1747       under strict_eco_cell_41
#   FILLER_37_1749       under strict_eco_cell_41
#   FILLER_37_1751       under strict_eco_cell_41
#   FILLER_37_1753       under strict_eco_cell_41
#   FILLER_37_1755       under strict_eco_cell_41
#   FILLER_37_1757       under strict_eco_cell_41
#   FILLER_38_1750       under strict_eco_cell_35
#   FILLER_38_1752       under strict_eco_cell_35
#   FILLER_38_1754       under strict_eco_cell_35
#   FILLER_38_1756       under strict_eco_cell_35
#   FILLER_38_1758       under strict_eco_cell_35
#   FILLER_65_1754       under strict_eco_cell_44
#   FILLER_65_1756       under strict_eco_cell_44
#   FILLER_96_1711       under strict_eco_cell_48
#   FILLER_96_1713       under strict_eco_cell_48
#   FILLER_96_1715       under strict_eco_cell_48
#   FILLER_96_1717       under strict_eco_cell_48
#   FILLER_96_1755       under strict_eco_cell_53
#   FILLER_96_1757       under strict_eco_cell_53
#   FILLER_96_1759       under strict_eco_cell_53
#   FILLER_96_1761       under strict_eco_cell_53
#   FILLER_96_1763       under strict_eco_cell_53
#   FILLER_101_1766      under strict_eco_cell_46
#   FILLER_101_1768      under strict_eco_cell_46
#   FILLER_101_1778      under strict_eco_cell_47
#   FILLER_101_1780      under strict_eco_cell_47
#   FILLER_101_1782      under strict_eco_cell_47
#   FILLER_102_1745      under strict_eco_cell_52
#   FILLER_102_1747      under strict_eco_cell_52
#   FILLER_105_1360      under strict_eco_cell_49
#   FILLER_105_1362      under strict_eco_cell_49
#   FILLER_105_1364      under strict_eco_cell_49
#   FILLER_105_1366      under strict_eco_cell_49
#   FILLER_107_572       under strict_eco_cell_31
#   FILLER_107_574       under strict_eco_cell_31
#   FILLER_110_1735      under strict_eco_cell_36
#   FILLER_110_1737      under strict_eco_cell_36
#   FILLER_110_1739      under strict_eco_cell_36
#   FILLER_110_1741      under strict_eco_cell_36
#   FILLER_127_575       under strict_eco_cell_30
#   FILLER_127_577       under strict_eco_cell_30
#   FILLER_127_579       under strict_eco_cell_30
#   FILLER_127_581       under strict_eco_cell_30
#   FILLER_128_627       under strict_eco_cell_65
#   FILLER_128_629       under strict_eco_cell_65
#   FILLER_128_631       under strict_eco_cell_65
#   FILLER_128_633       under strict_eco_cell_65
#   FILLER_130_596       under strict_eco_cell_64
#   FILLER_130_598       under strict_eco_cell_64
#   FILLER_135_598       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_600       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_602       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_604       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_606       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_608       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_610       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_612       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_614       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_616       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_618       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_620       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_622       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_138_575       under strict_eco_cell_29
#   FILLER_138_577       under strict_eco_cell_29
#   FILLER_138_579       under strict_eco_cell_29
#   FILLER_138_581       under strict_eco_cell_29
#   FILLER_138_583       under strict_eco_cell_29
#   FILLER_138_585       under strict_eco_cell_29
#   FILLER_140_827       under strict_eco_cell_62
#   FILLER_140_829       under strict_eco_cell_62
#   FILLER_142_928       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_930       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_932       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_934       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_936       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_938       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_940       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_942       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_944       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_946       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_948       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_950       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_142_952       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_144_984       under strict_eco_cell_67
#   FILLER_144_986       under strict_eco_cell_67
#   FILLER_144_988       under strict_eco_cell_67
#   FILLER_144_990       under strict_eco_cell_67
#   FILLER_148_567       under strict_eco_cell_23
#   FILLER_148_569       under strict_eco_cell_23
#   FILLER_148_571       under strict_eco_cell_23
#   FILLER_148_573       under strict_eco_cell_23
#   FILLER_148_575       under strict_eco_cell_23
#   FILLER_148_577       under strict_eco_cell_23
#   FILLER_148_1917      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1919      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1921      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1923      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1925      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1927      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1929      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1931      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1933      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1935      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1937      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1939      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_148_1941      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_164_581       under strict_eco_cell_16
#   FILLER_164_583       under strict_eco_cell_16
#   FILLER_164_585       under strict_eco_cell_16
#   FILLER_165_579       under strict_eco_cell_26
#   FILLER_165_581       under strict_eco_cell_26
#   FILLER_165_583       under strict_eco_cell_26
#   FILLER_165_585       under strict_eco_cell_26
#   FILLER_166_603       under strict_eco_cell_13
#   FILLER_166_605       under strict_eco_cell_13
#   FILLER_166_607       under strict_eco_cell_13
#   FILLER_166_615       under strict_eco_cell_28
#   FILLER_166_617       under strict_eco_cell_28
#   FILLER_166_619       under strict_eco_cell_28
#   FILLER_166_621       under strict_eco_cell_28
#   FILLER_167_575       under strict_eco_cell_22
#   FILLER_167_577       under strict_eco_cell_22
#   FILLER_167_579       under strict_eco_cell_22
#   FILLER_176_580       under strict_eco_cell_18
#   FILLER_176_582       under strict_eco_cell_18
#   FILLER_176_584       under strict_eco_cell_18
#   FILLER_183_582       under strict_eco_cell_15
#   FILLER_183_584       under strict_eco_cell_15
#   FILLER_183_586       under strict_eco_cell_15
#   FILLER_183_588       under strict_eco_cell_15
#   FILLER_183_590       under strict_eco_cell_21
#   FILLER_183_592       under strict_eco_cell_21
#   FILLER_183_594       under strict_eco_cell_21
#   FILLER_185_2268      under strict_eco_cell_6
#   FILLER_185_2270      under strict_eco_cell_6
#   FILLER_185_2272      under strict_eco_cell_6
#   FILLER_209_1194      under strict_eco_cell_57
#   FILLER_209_1196      under strict_eco_cell_57
#   FILLER_209_1198      under strict_eco_cell_57
#   FILLER_209_1542      under strict_eco_cell_58
#   FILLER_209_1544      under strict_eco_cell_58
#   FILLER_209_1929      under strict_eco_cell_59
#   FILLER_209_1931      under strict_eco_cell_59
#   FILLER_209_1933      under strict_eco_cell_59
#   FILLER_209_1935      under strict_eco_cell_59
#   FILLER_209_1937      under strict_eco_cell_59
#   FILLER_220_3310      under strict_eco_cell_7
#   FILLER_220_3312      under strict_eco_cell_7
#   FILLER_220_3314      under strict_eco_cell_7
#   FILLER_220_3316      under strict_eco_cell_7
#   FILLER_220_3318      under strict_eco_cell_7
#   FILLER_220_3320      under strict_eco_cell_7
