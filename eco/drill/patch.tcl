# ==============================================================================
# patch.tcl
# Drill: revision 0x02 and the trailer's line error
# ==============================================================================

# Revision 0x02: bit 0 moves to its low tie, bit 1 to its high tie
eco_disconnect u_regs.u_revision.g_bit[0].u_tie_hi H
eco_disconnect u_regs.u_revision.g_bit[0].u_tie_lo L
eco_connect    u_regs.u_revision.g_bit[0].u_tie_lo L _018954_
eco_disconnect u_regs.u_revision.g_bit[1].u_tie_lo L
eco_disconnect u_regs.u_revision.g_bit[1].u_tie_hi H
eco_connect    u_regs.u_revision.g_bit[1].u_tie_hi H _019006_

# Line error of the frame results, now also set by a truncation. A spare NAND2
# beside the result register takes the QN outputs of both flags (_012290_,
# _012291_) and gives their OR.
eco_net        eco_line_error
eco_disconnect spare_c09_nand2_1 A
eco_disconnect spare_c09_nand2_1 B
eco_connect    spare_c09_nand2_1 A _012290_
eco_connect    spare_c09_nand2_1 Y eco_line_error
eco_disconnect u_frame_ctrl.frame_info[84]$_DFF_P_ D
eco_connect    u_frame_ctrl.frame_info[84]$_DFF_P_ D eco_line_error

# The truncation flag stands 97 um away, and its flop alone drove that wire
# at 322 ps of slew, over the 320 ps limit. A spare buffer beside the flop
# drives it.
eco_net        eco_truncated
eco_disconnect spare_c12_buf_1 A
eco_connect    spare_c12_buf_1 A _012291_
eco_connect    spare_c12_buf_1 Y eco_truncated
eco_connect    spare_c09_nand2_1 B eco_truncated
