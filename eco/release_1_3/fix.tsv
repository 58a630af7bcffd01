# Release 1.3 fix in cells: one line a cell, the output first. Nets named eco3_* are new, the
# others are nets of the release 1.2 layout. A flop line names its spare, a gate may be held to
# a cluster, and the others take the nearest free spare of their cell.
# function	cell	spare	pins
data_open	sdfrtp_1	spare_014_00_sdfrtp_1	Q=eco3_data_open D=eco3_data_open_next
data_first	sdfrtp_1	spare_008_00_sdfrtp_1	Q=eco3_data_first D=eco3_take_far
transfer_cut	sdfrtp_1	spare_010_00_sdfrtp_1	Q=eco3_transfer_cut D=eco3_transfer_cut_next
hready_far	buf_4	cluster=013	X=eco3_hready A=net6273
take_far	buf_4	-	X=eco3_take_far A=net6232
first_far	buf_4	cluster=008	X=eco3_data_first_far A=eco3_data_first
open_keep_n	nand2_1	cluster=004	Y=eco3_open_keep_n A=eco3_hready B=net2313
core_run_far	buf_4	cluster=010	X=eco3_core_run_far A=u_reset_control.u_fabric_run.sync_stage\[1\]\[1\]
take_n	inv_1	cluster=014	Y=eco3_take_n A=net6232
open_hold_n	nand3_1	cluster=014	Y=eco3_open_hold_n A=eco3_data_open B=eco3_open_keep_n C=eco3_core_run_far
open_next	nand2_1	cluster=014	Y=eco3_data_open_next A=eco3_take_n B=eco3_open_hold_n
hresp_n	inv_1	-	Y=eco3_hresp_n A=net6452
okay_end_n	nand3_1	cluster=004	Y=eco3_okay_end_n A=eco3_data_open B=eco3_hready C=eco3_hresp_n
cut_event	nor2_1	-	Y=eco3_cut_event A=eco3_okay_end_n B=net2313
clear_data_n	nand3_1	-	Y=eco3_clear_data_n A=u_ahb_slave.acc_write B=u_ahb_slave.acc_addr\[2\] C=net6287
clear_okay	nor2_1	-	Y=eco3_clear_okay A=eco3_okay_end_n B=eco3_clear_data_n
clear_n	nand3_1	-	Y=eco3_cut_clear_n A=eco3_clear_okay B=eco3_data_first_far C=net2313
cut_hold_n	a21oi_1	-	Y=eco3_cut_hold_n A1=eco3_transfer_cut A2=eco3_cut_clear_n B1=eco3_cut_event
cut_hold	inv_1	-	Y=eco3_cut_hold A=eco3_cut_hold_n
cut_next_n	nand2_1	-	Y=eco3_transfer_cut_next_n A=u_reset_control.u_fabric_run.sync_stage\[1\]\[1\] B=eco3_cut_hold
cut_next	inv_1	-	Y=eco3_transfer_cut_next A=eco3_transfer_cut_next_n
status_cut_n	nand3_1	-	Y=eco3_status_cut_n A=net6252 B=net5575 C=eco3_transfer_cut
read2_old_n	inv_1	-	Y=eco3_read2_old_n A=_02086_
read2	nand2_1	-	Y=eco3_read2 A=eco3_read2_old_n B=eco3_status_cut_n
haddr2_n	inv_1	-	Y=eco3_haddr2_n A=net5575
read0_n	a21oi_1	-	Y=eco3_read0_n A1=net6252 A2=eco3_haddr2_n B1=_02081_
read0	inv_1	-	Y=eco3_read0 A=eco3_read0_n
# Start pins that move to a new net
read2_pin	rewire	u_ahb_slave.hrdata\[2\]$_DFFE_PP0P_	D=eco3_read2
read0_pin	rewire	u_ahb_slave.hrdata\[0\]$_DFFE_PP0P_	D=eco3_read0
