# ==============================================================================
# patch.tcl
# Drill: revision 0x02 and the trailer's line error
# ==============================================================================

# Revision 0x02: bit 0 moves to its low tie, bit 1 to its high tie
eco_disconnect u_regs.u_revision.g_bit[0].u_tie_hi H
eco_disconnect u_regs.u_revision.g_bit[0].u_tie_lo L
eco_connect    u_regs.u_revision.g_bit[0].u_tie_lo L _020608_
eco_disconnect u_regs.u_revision.g_bit[1].u_tie_lo L
eco_disconnect u_regs.u_revision.g_bit[1].u_tie_hi H
eco_connect    u_regs.u_revision.g_bit[1].u_tie_hi H _020609_

# Line error of the frame results, now also set by a truncation. A spare NAND2
# takes the QN outputs of both flags (_012424_, _012425_) and gives their OR.
# Cluster c10 stands beside the scan inputs that both QN nets already reach,
# so it adds the least wire, although the three flops lie 19 to 35 um away.
eco_net        eco_line_error
eco_disconnect spare_c10_nand2_2 A
eco_disconnect spare_c10_nand2_2 B
eco_connect    spare_c10_nand2_2 A _012424_
eco_connect    spare_c10_nand2_2 Y eco_line_error

# Result register on the OR. The layout puts no hold buffer on its D pin, and
# the inverter that fed it keeps its other load.
eco_disconnect u_frame_ctrl.frame_info[84]$_DFF_P_ D
eco_connect    u_frame_ctrl.frame_info[84]$_DFF_P_ D eco_line_error

# Truncation flag through a spare buffer of the same cluster
eco_net        eco_truncated
eco_disconnect spare_c10_buf_2 A
eco_connect    spare_c10_buf_2 A _012425_
eco_connect    spare_c10_buf_2 Y eco_truncated
eco_connect    spare_c10_nand2_2 B eco_truncated
