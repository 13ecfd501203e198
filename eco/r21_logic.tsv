# ==========================================================================
# r21_logic.tsv: release 2.1 logic in spare cells
# ==========================================================================
# Gates of the metal-only change, by spare type. An input names a new
# gate, a release 2.0 net (n:NAME, whose function over the registers is
# checked against the expression in the signals table) or a tie (0).
# ORACLE_D gives a register's next state in release 2.1's synthesis, with
# the named new registers held at a value. A net with no function (-) is
# judged only by the next states of the patched netlist, which must equal
# release 2.1's synthesis at every register. The flops' clock and reset
# come from the layout. A cut moves an existing pin onto a new gate's
# output.
#
# signal   net (release 2.0)   function over register outputs
signal	pos_8_11	_01441_	OR(pos(8), pos(9), pos(10), pos(11))
signal	pos_12_15	_01446_	OR(pos(12), pos(13), pos(14), pos(15))
signal	pos_4_7_clear	_01434_	NOT(OR(pos(4), pos(5), pos(6), pos(7)))
signal	pos_3	u_lane_aligner.position_q[3]	pos(3)
signal	pos_nonzero	_01448_	OR(*[pos(b) for b in range(16)])
signal	any_up	_01431_	OR(*[lane_up(n) for n in range(4)])
signal	marker_0_clear	_01837_	NOT(AND(lane_search(0), frame(0)))
signal	marker_1_clear	_02104_	NOT(AND(lane_search(1), frame(1)))
signal	marker_2_clear	_02109_	NOT(AND(lane_search(2), frame(2)))
signal	marker_3_clear	_02116_	NOT(AND(lane_search(3), frame(3)))
signal	lane_ctrl_write	_01800_	ORACLE_D('u_ahb_registers.u_register_file.auto_realign_q', auto_realign=0, wdata_9=1)
signal	wdata_9	u_ahb_registers.u_ahb_subordinate.held_wdata_q[9]	q('u_ahb_registers.u_ahb_subordinate.held_wdata_q[9]')
signal	lane_ctrl_read	_00921_	-
signal	rdata_9	_01099_	-
signal	realign_next	_05705_	ORACLE_D('u_ahb_registers.u_register_file.realign_q', late_marker=0)
signal	gray_0	u_lane_buffer0.write_gray_q[0]	q('u_lane_buffer0.write_gray_q[0]')
#
# gate   name   type   inputs   group, or near:INSTANCE for a gate that
# must stand by that instance
gate	late_high	nor2	A=n:pos_8_11 B=n:pos_12_15	aligner
gate	late_upper	nand2	A=late_high B=n:pos_4_7_clear	aligner
gate	late_position	nor2	A=late_upper B=n:pos_3	aligner
gate	late_up	mux2	S=n:any_up A0=0 A1=late_position	aligner
gate	late_window	mux2	S=n:pos_nonzero A0=0 A1=late_up	aligner
gate	late_lanes_01	nand2	A=n:marker_0_clear B=n:marker_1_clear	aligner
gate	late_lanes_23	nand2	A=n:marker_2_clear B=n:marker_3_clear	aligner
gate	late_marker_n	o21ai	A1=late_lanes_01 A2=late_lanes_23 B1=late_window	aligner
gate	late_marker	inv	A=late_marker_n	aligner
flop	u_ahb_registers.u_register_file.late_marker_q	flop	D=late_marker	near:u_ahb_registers.u_register_file.realign_q$_DFF_PN0_
flop	u_ahb_registers.u_register_file.auto_realign_q	flop	D=auto_realign_next	near:u_ahb_registers.u_register_file.lane_enable_q[0]$_DFFE_PN0P_
gate	auto_realign_next	mux2	S=n:lane_ctrl_write A0=u_ahb_registers.u_register_file.auto_realign_q A1=n:wdata_9	near:u_ahb_registers.u_register_file.lane_enable_q[0]$_DFFE_PN0P_
gate	realign_request_n	a21oi	A1=u_ahb_registers.u_register_file.late_marker_q A2=u_ahb_registers.u_register_file.auto_realign_q B1=n:realign_next	near:u_ahb_registers.u_register_file.realign_q$_DFF_PN0_
gate	realign_request	inv	A=realign_request_n	near:u_ahb_registers.u_register_file.realign_q$_DFF_PN0_
gate	rdata_9_auto_n	a21oi	A1=n:lane_ctrl_read A2=u_ahb_registers.u_register_file.auto_realign_q B1=n:rdata_9	near:_06464_
gate	rdata_9_auto	inv	A=rdata_9_auto_n	near:_06464_
gate	scan_out_16	buf	A=n:gray_0	near:u_lane_buffer0.write_gray_q[0]$_DFF_PN0_
#
# cut   instance/pin   from release 2.0 net   to new net
cut	u_ahb_registers.u_register_file.realign_q$_DFF_PN0_/D	_05705_	realign_request
cut	_06465_/A1	_01099_	rdata_9_auto
cut	output2529/A	u_lane_buffer0.write_gray_q[0]	scan_out_16
