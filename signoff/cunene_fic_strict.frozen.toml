# Written by flow/eco_strict.tcl: the cells that the strict-window ECO adds and
# removes, each with its reason

[frozen]
except = [
    "_80788_",               # dead once the new cone of u_branch.stage2_in_window$_DFFE_PP_ was in
    "_47315_",               # dead once the new cone of u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ was in
    "_47312_",               # dead once the new cone of u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ was in
    "_47314_",               # dead once the new cone of u_ring_node.read_buffer\[6\]$_SDFFE_PP0P_ was in
    "_80052_",               # dead once the new cone of u_verdict_tracker.alarm_fill$_SDFF_PP0_ was in
    "_80806_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
    "_51050_",               # dead once the new cone of u_verdict_tracker.fill_verdict_pass$_SDFFE_PP0P_ was in
]

# Cells added, gates of the new cones and new scan flops:
#   strict_eco_cell_6                              INVx2_ASAP7_75t_L
#   strict_eco_cell_7                              AO332x1_ASAP7_75t_L
#   strict_eco_cell_13                             NAND2x1_ASAP7_75t_L
#   strict_eco_cell_15                             OR2x2_ASAP7_75t_L
#   strict_eco_cell_16                             OR3x1_ASAP7_75t_L
#   strict_eco_cell_18                             NAND2x1_ASAP7_75t_L
#   strict_eco_cell_20                             OR2x2_ASAP7_75t_L
#   strict_eco_cell_23                             NAND2x1_ASAP7_75t_L
#   strict_eco_cell_24                             OR2x2_ASAP7_75t_L
#   strict_eco_cell_25                             OA332x1_ASAP7_75t_L
#   strict_eco_cell_28                             OR4x1_ASAP7_75t_L
#   strict_eco_cell_30                             OR4x1_ASAP7_75t_L
#   strict_eco_cell_31                             OA332x1_ASAP7_75t_L
#   strict_eco_cell_32                             OA211x2_ASAP7_75t_L
#   strict_eco_cell_33                             INVx1_ASAP7_75t_L
#   strict_eco_cell_37                             OAI21x1_ASAP7_75t_L
#   strict_eco_cell_38                             OA21x2_ASAP7_75t_L
#   strict_eco_cell_39                             NOR2x1_ASAP7_75t_L
#   strict_eco_cell_41                             AO32x1_ASAP7_75t_L
#   strict_eco_cell_45                             AND2x2_ASAP7_75t_L
#   strict_eco_cell_46                             INVx1_ASAP7_75t_L
#   strict_eco_cell_47                             AO33x2_ASAP7_75t_L
#   strict_eco_cell_50                             INVx1_ASAP7_75t_L
#   strict_eco_cell_52                             INVx1_ASAP7_75t_L
#   strict_eco_cell_53                             AO32x1_ASAP7_75t_L
#   strict_eco_cell_55                             AO32x1_ASAP7_75t_L
#   u_cfg.strict$_SDFFE_PP0P_                      SDFHx1_ASAP7_75t_L
#   u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_    SDFHx1_ASAP7_75t_L
#   u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_    SDFHx1_ASAP7_75t_L

# Fillers removed from the sites of the new cells:
#   FILLER_57_2320       under strict_eco_cell_39
#   FILLER_57_2322       under strict_eco_cell_39
#   FILLER_57_2324       under strict_eco_cell_39
#   FILLER_88_2341       under strict_eco_cell_41
#   FILLER_88_2343       under strict_eco_cell_41
#   FILLER_88_2345       under strict_eco_cell_41
#   FILLER_88_2347       under strict_eco_cell_41
#   FILLER_94_2362       under strict_eco_cell_38
#   FILLER_94_2364       under strict_eco_cell_38
#   FILLER_94_2366       under strict_eco_cell_38
#   FILLER_94_2368       under strict_eco_cell_38
#   FILLER_106_2384      under strict_eco_cell_37
#   FILLER_106_2386      under strict_eco_cell_37
#   FILLER_106_2388      under strict_eco_cell_37
#   FILLER_106_2390      under strict_eco_cell_37
#   FILLER_106_2392      under strict_eco_cell_37
#   FILLER_125_575       under strict_eco_cell_18
#   FILLER_125_577       under strict_eco_cell_18
#   FILLER_125_579       under strict_eco_cell_18
#   FILLER_128_564       under strict_eco_cell_25
#   FILLER_128_566       under strict_eco_cell_25
#   FILLER_128_568       under strict_eco_cell_25
#   FILLER_128_570       under strict_eco_cell_25
#   FILLER_128_572       under strict_eco_cell_25
#   FILLER_128_574       under strict_eco_cell_25
#   FILLER_134_564       under strict_eco_cell_33
#   FILLER_134_566       under strict_eco_cell_33
#   FILLER_134_581       under strict_eco_cell_32
#   FILLER_134_583       under strict_eco_cell_32
#   FILLER_134_585       under strict_eco_cell_32
#   FILLER_134_587       under strict_eco_cell_32
#   FILLER_136_573       under strict_eco_cell_24
#   FILLER_136_575       under strict_eco_cell_24
#   FILLER_136_577       under strict_eco_cell_24
#   FILLER_137_572       under strict_eco_cell_16
#   FILLER_137_574       under strict_eco_cell_16
#   FILLER_137_576       under strict_eco_cell_16
#   FILLER_144_581       under strict_eco_cell_31
#   FILLER_144_583       under strict_eco_cell_31
#   FILLER_144_585       under strict_eco_cell_31
#   FILLER_144_587       under strict_eco_cell_31
#   FILLER_144_589       under strict_eco_cell_31
#   FILLER_144_591       under strict_eco_cell_31
#   FILLER_149_573       under strict_eco_cell_20
#   FILLER_149_575       under strict_eco_cell_20
#   FILLER_149_577       under strict_eco_cell_20
#   FILLER_149_599       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_601       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_603       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_605       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_607       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_609       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_611       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_613       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_615       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_617       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_619       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_621       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_149_623       under u_ring_cdc.ring_snapshot\[75\]$_SDFFE_PP0P_
#   FILLER_150_596       under strict_eco_cell_52
#   FILLER_150_598       under strict_eco_cell_52
#   FILLER_152_629       under strict_eco_cell_53
#   FILLER_152_631       under strict_eco_cell_53
#   FILLER_152_633       under strict_eco_cell_53
#   FILLER_152_635       under strict_eco_cell_53
#   FILLER_157_576       under strict_eco_cell_28
#   FILLER_157_578       under strict_eco_cell_28
#   FILLER_157_580       under strict_eco_cell_28
#   FILLER_157_582       under strict_eco_cell_28
#   FILLER_157_849       under strict_eco_cell_50
#   FILLER_157_851       under strict_eco_cell_50
#   FILLER_159_932       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_934       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_936       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_938       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_940       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_942       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_944       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_946       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_948       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_950       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_952       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_954       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_159_956       under u_ring_cdc.snapshot_held\[75\]$_SDFFE_PP0P_
#   FILLER_160_578       under strict_eco_cell_15
#   FILLER_160_580       under strict_eco_cell_15
#   FILLER_160_582       under strict_eco_cell_15
#   FILLER_160_605       under strict_eco_cell_30
#   FILLER_160_607       under strict_eco_cell_30
#   FILLER_160_609       under strict_eco_cell_30
#   FILLER_160_611       under strict_eco_cell_30
#   FILLER_161_1017      under strict_eco_cell_55
#   FILLER_161_1019      under strict_eco_cell_55
#   FILLER_161_1021      under strict_eco_cell_55
#   FILLER_161_1023      under strict_eco_cell_55
#   FILLER_183_2355      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2357      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2359      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2361      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2363      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2365      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2367      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2369      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2371      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2373      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2375      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2377      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_183_2379      under u_cfg.strict$_SDFFE_PP0P_
#   FILLER_198_2383      under strict_eco_cell_6
#   FILLER_198_2385      under strict_eco_cell_6
#   FILLER_198_2387      under strict_eco_cell_6
#   FILLER_210_1621      under strict_eco_cell_45
#   FILLER_210_1623      under strict_eco_cell_45
#   FILLER_210_1625      under strict_eco_cell_45
#   FILLER_228_1938      under strict_eco_cell_46
#   FILLER_228_1940      under strict_eco_cell_46
#   FILLER_244_2277      under strict_eco_cell_47
#   FILLER_244_2279      under strict_eco_cell_47
#   FILLER_244_2281      under strict_eco_cell_47
#   FILLER_244_2283      under strict_eco_cell_47
#   FILLER_244_2285      under strict_eco_cell_47
#   FILLER_244_2287      under strict_eco_cell_47
#   FILLER_253_3195      under strict_eco_cell_7
#   FILLER_253_3197      under strict_eco_cell_7
#   FILLER_253_3199      under strict_eco_cell_7
#   FILLER_253_3201      under strict_eco_cell_7
#   FILLER_253_3203      under strict_eco_cell_7
#   FILLER_253_3205      under strict_eco_cell_7
