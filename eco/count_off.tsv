# release 1.2.1: CONTROL.COUNT_OFF from spare cells of the routed release 1.2 top, in the metal
# and via layers alone. one row for each input or output pin whose net changes. a net written
# as INSTANCE/PIN is the net on that pin in release 1.2, read before any change. the ECO, the
# spare check and the scan count read this file.
instance	pin	net
# cluster c12: the register, its write multiplexer and the REPORT_DROPPED enable
spare_top_c12_flop1	D	eco_count_off_next
spare_top_c12_flop1	Q	eco_count_off
spare_top_c12_flop1	RESET_B	load_slew24130/X
spare_top_c12_flop1	SCE	load_slew23257/X
spare_top_c12_flop1	SCD	u_chan.u_fft.warm\[0\]$_DFFE_PP0P_/Q
u_chan.u_fft.out_valid$_DFF_PP0_	SCD	eco_count_off
spare_top_c12_mux0	S	_58766_/Y
spare_top_c12_mux0	A0	eco_write_data1
spare_top_c12_mux0	A1	eco_count_off
spare_top_c12_mux0	X	eco_count_off_next
spare_top_c12_nand1	A	eco_count_off
spare_top_c12_nand1	B	eco_count_off
spare_top_c12_nand1	Y	eco_count_off_near_n
spare_top_c12_nand0	A	u_regs.events\[1\]$_DFF_PP0_/Q
spare_top_c12_nand0	B	eco_count_off_near_n
spare_top_c12_nand0	Y	eco_count_hold1
spare_top_c12_inv1	A	eco_count_hold1
spare_top_c12_inv1	Y	eco_count_enable1
_31056_	B	eco_count_enable1
remap25324	A	eco_count_enable1
spare_top_c12_buf0	A	eco_count_off
spare_top_c12_buf0	X	eco_count_off_far
# cluster c13: the BREAKS and FRAMES enables and the read data
spare_top_c13_inv0	A	eco_count_off_far
spare_top_c13_inv0	Y	eco_count_off_n
spare_top_c13_nand0	A	u_regs.events\[2\]$_DFF_PP0_/Q
spare_top_c13_nand0	B	eco_count_off_n
spare_top_c13_nand0	Y	eco_count_hold2
spare_top_c13_inv1	A	eco_count_hold2
spare_top_c13_inv1	Y	eco_count_enable2
_31086_	B	eco_count_enable2
_31087_	B	eco_count_enable2
spare_top_c13_nand1	A	u_regs.events\[3\]$_DFF_PP0_/Q
spare_top_c13_nand1	B	eco_count_off_n
spare_top_c13_nand1	Y	eco_count_hold3
spare_top_c13_nor0	A	eco_count_hold3
spare_top_c13_nor0	B	eco_count_hold3
spare_top_c13_nor0	Y	eco_count_enable3
_31117_	B	eco_count_enable3
_31118_	A2	eco_count_enable3
_31119_	C	eco_count_enable3
remap25329	B	eco_count_enable3
spare_top_c13_xor0	A	rebuffer27311/Y
spare_top_c13_xor0	B	spare_top_c13_tie_hi0/L_HI
spare_top_c13_xor0	X	eco_local_read_n
spare_top_c13_nor1	A	eco_local_read_n
spare_top_c13_nor1	B	_30389_/Y
spare_top_c13_nor1	Y	eco_control_read_low
spare_top_c13_a21oi0	A1	eco_control_read_low
spare_top_c13_a21oi0	A2	remap27682/Y
spare_top_c13_a21oi0	Y	eco_control_read_n
spare_top_c13_o21ai0	A1	eco_control_read_n
spare_top_c13_o21ai0	A2	eco_count_off_n
spare_top_c13_o21ai0	B1	_30348_/Y
spare_top_c13_o21ai0	Y	eco_read_data1
u_regs.access_rdata\[1\]$_DFFE_PP_	D	eco_read_data1
spare_top_c13_mux0	S	_30609_/X
spare_top_c13_mux0	A0	spare_top_c13_tie_hi0/L_HI
spare_top_c13_mux0	A1	remap25730/Y
spare_top_c13_mux0	X	eco_id_bit0
remap27695	B1	eco_id_bit0
spare_top_c13_buf0	A	load_slew19218/X
spare_top_c13_buf0	X	eco_write_data1
