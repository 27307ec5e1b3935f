# Written by flow/eco_strict.tcl: the cells that the strict-window ECO adds and
# removes, each with its reason

[frozen]
except = [
    "_80928_",               # dead once the new cone of u_branch.stage2_in_window$_DFFE_PP_ was in
    "_47617_",               # dead once the new cone of u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ was in
    "_47615_",               # dead once the new cone of u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ was in
    "_47616_",               # dead once the new cone of u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ was in
    "_80209_",               # dead once the new cone of u_verdict_tracker.alarm_fill$_SDFF_PP0_ was in
    "_80950_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_80949_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_80206_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_80204_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_80205_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
]

# Cells added, gates of the new cones and new scan flops:
#   strict_eco_cell_6                              INVx1_ASAP7_75t_L
#   strict_eco_cell_7                              AO332x1_ASAP7_75t_L
#   strict_eco_cell_13                             OR3x1_ASAP7_75t_L
#   strict_eco_cell_15                             NAND2x1_ASAP7_75t_L
#   strict_eco_cell_16                             OR2x2_ASAP7_75t_L
#   strict_eco_cell_18                             NAND2x1_ASAP7_75t_L
#   strict_eco_cell_22                             AND5x1_ASAP7_75t_L
#   strict_eco_cell_23                             NAND2x1_ASAP7_75t_L
#   strict_eco_cell_24                             OR2x2_ASAP7_75t_L
#   strict_eco_cell_25                             OA332x1_ASAP7_75t_L
#   strict_eco_cell_28                             OR4x1_ASAP7_75t_L
#   strict_eco_cell_30                             OR4x1_ASAP7_75t_L
#   strict_eco_cell_31                             OA332x1_ASAP7_75t_L
#   strict_eco_cell_32                             OA211x2_ASAP7_75t_L
#   strict_eco_cell_33                             INVx1_ASAP7_75t_L
#   strict_eco_cell_39                             AO33x2_ASAP7_75t_L
#   strict_eco_cell_40                             AO331x1_ASAP7_75t_L
#   strict_eco_cell_41                             INVx1_ASAP7_75t_L
#   strict_eco_cell_43                             OA21x2_ASAP7_75t_L
#   strict_eco_cell_44                             AO21x1_ASAP7_75t_L
#   strict_eco_cell_45                             AND3x1_ASAP7_75t_L
#   strict_eco_cell_48                             INVx1_ASAP7_75t_L
#   strict_eco_cell_49                             AO32x1_ASAP7_75t_L
#   strict_eco_cell_53                             AND2x2_ASAP7_75t_L
#   strict_eco_cell_54                             INVx1_ASAP7_75t_L
#   strict_eco_cell_55                             AO33x2_ASAP7_75t_L
#   strict_eco_cell_58                             INVx1_ASAP7_75t_L
#   strict_eco_cell_60                             INVx1_ASAP7_75t_L
#   strict_eco_cell_61                             AO32x1_ASAP7_75t_L
#   strict_eco_cell_63                             AO32x1_ASAP7_75t_L
#   u_cfg.strict$_SDFFE_PP0P_                      SDFHx1_ASAP7_75t_L
#   u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_    SDFHx1_ASAP7_75t_L
#   u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_       SDFHx1_ASAP7_75t_L
#   load_slew7210                                  BUFx2_ASAP7_75t_L

# Fillers removed from the sites of the new cells:
#   FILLER_31_2351       under strict_eco_cell_49
#   FILLER_31_2353       under strict_eco_cell_49
#   FILLER_31_2355       under strict_eco_cell_49
#   FILLER_31_2357       under strict_eco_cell_49
#   FILLER_31_2372       under strict_eco_cell_39
#   FILLER_31_2374       under strict_eco_cell_39
#   FILLER_31_2376       under strict_eco_cell_39
#   FILLER_31_2378       under strict_eco_cell_39
#   FILLER_31_2380       under strict_eco_cell_39
#   FILLER_31_2382       under strict_eco_cell_39
#   FILLER_37_2350       under strict_eco_cell_40
#   FILLER_37_2352       under strict_eco_cell_40
#   FILLER_37_2354       under strict_eco_cell_40
#   FILLER_37_2356       under strict_eco_cell_40
#   FILLER_37_2358       under strict_eco_cell_40
#   FILLER_42_2194       under strict_eco_cell_45
#   FILLER_42_2196       under strict_eco_cell_45
#   FILLER_42_2198       under strict_eco_cell_45
#   FILLER_56_2299       under strict_eco_cell_48
#   FILLER_56_2301       under strict_eco_cell_48
#   FILLER_60_2303       under strict_eco_cell_41
#   FILLER_60_2305       under strict_eco_cell_41
#   FILLER_85_2261       under strict_eco_cell_44
#   FILLER_85_2263       under strict_eco_cell_44
#   FILLER_85_2265       under strict_eco_cell_44
#   FILLER_98_571        under strict_eco_cell_33
#   FILLER_98_573        under strict_eco_cell_33
#   FILLER_99_2252       under strict_eco_cell_43
#   FILLER_99_2254       under strict_eco_cell_43
#   FILLER_99_2256       under strict_eco_cell_43
#   FILLER_99_2258       under strict_eco_cell_43
#   FILLER_110_572       under strict_eco_cell_32
#   FILLER_110_574       under strict_eco_cell_32
#   FILLER_110_576       under strict_eco_cell_32
#   FILLER_110_578       under strict_eco_cell_32
#   FILLER_121_572       under strict_eco_cell_31
#   FILLER_121_574       under strict_eco_cell_31
#   FILLER_121_576       under strict_eco_cell_31
#   FILLER_121_578       under strict_eco_cell_31
#   FILLER_121_580       under strict_eco_cell_31
#   FILLER_121_582       under strict_eco_cell_31
#   FILLER_122_564       under strict_eco_cell_60
#   FILLER_122_566       under strict_eco_cell_60
#   FILLER_124_592       under strict_eco_cell_61
#   FILLER_124_594       under strict_eco_cell_61
#   FILLER_124_596       under strict_eco_cell_61
#   FILLER_124_598       under strict_eco_cell_61
#   FILLER_126_591       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_593       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_595       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_597       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_599       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_601       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_603       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_605       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_607       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_609       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_611       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_613       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_126_615       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_135_571       under strict_eco_cell_25
#   FILLER_135_573       under strict_eco_cell_25
#   FILLER_135_575       under strict_eco_cell_25
#   FILLER_135_577       under strict_eco_cell_25
#   FILLER_135_579       under strict_eco_cell_25
#   FILLER_135_581       under strict_eco_cell_25
#   FILLER_135_813       under strict_eco_cell_58
#   FILLER_135_815       under strict_eco_cell_58
#   FILLER_138_887       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_889       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_891       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_893       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_895       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_897       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_899       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_901       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_903       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_905       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_907       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_909       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_138_911       under u_ring_cdc.snapshot_held\[75\]$_DFFE_PP_
#   FILLER_140_975       under strict_eco_cell_63
#   FILLER_140_977       under strict_eco_cell_63
#   FILLER_140_979       under strict_eco_cell_63
#   FILLER_140_981       under strict_eco_cell_63
#   FILLER_142_581       under strict_eco_cell_28
#   FILLER_142_583       under strict_eco_cell_28
#   FILLER_142_585       under strict_eco_cell_28
#   FILLER_142_587       under strict_eco_cell_28
#   FILLER_145_588       under strict_eco_cell_16
#   FILLER_145_590       under strict_eco_cell_16
#   FILLER_145_592       under strict_eco_cell_16
#   FILLER_145_604       under strict_eco_cell_30
#   FILLER_145_606       under strict_eco_cell_30
#   FILLER_145_608       under strict_eco_cell_30
#   FILLER_145_610       under strict_eco_cell_30
#   FILLER_147_600       under strict_eco_cell_13
#   FILLER_147_602       under strict_eco_cell_13
#   FILLER_147_604       under strict_eco_cell_13
#   FILLER_148_585       under strict_eco_cell_24
#   FILLER_148_587       under strict_eco_cell_24
#   FILLER_148_589       under strict_eco_cell_24
#   FILLER_156_594       under strict_eco_cell_18
#   FILLER_156_596       under strict_eco_cell_18
#   FILLER_156_598       under strict_eco_cell_18
#   FILLER_161_584       under strict_eco_cell_23
#   FILLER_161_586       under strict_eco_cell_23
#   FILLER_161_588       under strict_eco_cell_23
#   FILLER_161_590       under strict_eco_cell_23
#   FILLER_162_602       under strict_eco_cell_15
#   FILLER_162_604       under strict_eco_cell_15
#   FILLER_162_606       under strict_eco_cell_15
#   FILLER_172_2217      under strict_eco_cell_6
#   FILLER_172_2219      under strict_eco_cell_6
#   FILLER_172_2221      under load_slew7210
#   FILLER_172_2223      under load_slew7210
#   FILLER_172_2225      under load_slew7210
#   FILLER_175_1938      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1940      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1942      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1944      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1946      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1948      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1950      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1952      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1954      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1956      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1958      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1960      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_175_1962      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_180_1062      under strict_eco_cell_53
#   FILLER_180_1064      under strict_eco_cell_53
#   FILLER_180_1066      under strict_eco_cell_53
#   FILLER_180_1068      under strict_eco_cell_53
#   FILLER_182_1334      under strict_eco_cell_54
#   FILLER_182_1336      under strict_eco_cell_54
#   FILLER_184_1644      under strict_eco_cell_55
#   FILLER_184_1646      under strict_eco_cell_55
#   FILLER_184_1648      under strict_eco_cell_55
#   FILLER_184_1650      under strict_eco_cell_55
#   FILLER_184_1652      under strict_eco_cell_55
#   FILLER_188_562       under strict_eco_cell_22
#   FILLER_188_564       under strict_eco_cell_22
#   FILLER_188_566       under strict_eco_cell_22
#   FILLER_188_568       under strict_eco_cell_22
#   FILLER_188_570       under strict_eco_cell_22
#   FILLER_264_3320      under strict_eco_cell_7
#   FILLER_264_3322      under strict_eco_cell_7
#   FILLER_264_3324      under strict_eco_cell_7
#   FILLER_264_3326      under strict_eco_cell_7
#   FILLER_264_3328      under strict_eco_cell_7
#   FILLER_264_3330      under strict_eco_cell_7
