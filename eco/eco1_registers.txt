# Registers whose next state the patch of ECO 1 changes. armed_q no longer
# arms while the lane waits in S_START; the placement in state_q and
# read_pointer_q waits one period at most while another lane is in its
# first period of tracking; hold_q, free while tracking, marks that wait.
u_lane_aligner.g_lane[*].armed_q*
u_lane_aligner.g_lane[*].state_q[*]*
u_lane_aligner.g_lane[*].read_pointer_q[*]*
u_lane_aligner.g_lane[*].hold_q[*]*
