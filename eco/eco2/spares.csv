cell,pin,was,net,function
spare_g1_nor2_0,A,spare_g1_lo,u_regs.load_request,load idle: no load requested or running
spare_g1_nor2_0,B,spare_g1_lo,u_cal_table.loading,
spare_g1_nor2_0,Y,,eco2_load_idle,
spare_g1_nand2_0,A,spare_g1_lo,u_regs.single_request,single blocked: SINGLE at 0 or a load on its way
spare_g1_nand2_0,B,spare_g1_lo,eco2_load_idle,
spare_g1_nand2_0,Y,,eco2_single_blocked,
spare_g1_o21ai_0,A1,spare_g1_lo,eco2_single_blocked,widened count enable: COUNT_EN or a ready request short of a merge
spare_g1_o21ai_0,A2,spare_g1_lo,_01338_,
spare_g1_o21ai_0,B1,spare_g1_lo,_01494_,
spare_g1_o21ai_0,Y,,eco2_count_enable,
spare_g1_inv_0,A,spare_g1_lo,eco2_count_enable,widened count enable inverted
spare_g1_inv_0,Y,,eco2_count_enable_n,
spare_g1_nor2_1,A,spare_g1_lo,eco2_single_blocked,request taken: a ready request at a marker that opens a slot
spare_g1_nor2_1,B,spare_g1_lo,_01339_,
spare_g1_nor2_1,Y,,eco2_single_taken,
_04227_,A,u_regs.count_enable,eco2_count_enable,frame begin decision takes the widened enable
_06792_,B1,_01494_,eco2_count_enable_n,counting flag's stop term takes the widened enable
spare_g0_nand2_0,A,spare_g0_lo,_01527_,request set: a CTRL write with bit 2 at 1
spare_g0_nand2_0,B,spare_g0_lo,u_regs.command_wdata[2],
spare_g0_nand2_0,Y,,eco2_single_set_n,
spare_g0_inv_0,A,spare_g0_lo,u_regs.single_request,SINGLE inverted
spare_g0_inv_0,Y,,eco2_single_n,
spare_g0_a21oi_0,A1,spare_g0_lo,eco2_single_n,SINGLE next state: held or set and cleared when taken
spare_g0_a21oi_0,A2,spare_g0_lo,eco2_single_set_n,
spare_g0_a21oi_0,B1,spare_g0_lo,eco2_single_taken,
spare_g0_a21oi_0,Y,,eco2_single_next,
spare_g0_dff_0,D,spare_g0_lo,eco2_single_next,SINGLE register on the adc reset
spare_g0_dff_0,RESET_B,spare_g0_hi,net3820,
spare_g0_dff_0,SCE,spare_g0_lo,net5227,
spare_g0_dff_0,SCD,spare_g0_lo,u_feeder0.smp_data[8],
spare_g0_dff_0,Q,,u_regs.single_request,
u_feeder0.raw_north[4]$_DFF_P_,SCD,u_feeder0.smp_data[8],u_regs.single_request,scan chain continues after the SINGLE register
spare_g0_nor2_0,A,spare_g0_lo,_01592_,register read of CTRL
spare_g0_nor2_0,B,spare_g0_lo,_01526_,
spare_g0_nor2_0,Y,,eco2_ctrl_read,
spare_g0_mux2_0,A0,spare_g0_lo,_01626_,read data bit 2: SINGLE on a CTRL read
spare_g0_mux2_0,A1,spare_g0_lo,u_regs.single_request,
spare_g0_mux2_0,S,spare_g0_lo,eco2_ctrl_read,
spare_g0_mux2_0,X,,eco2_rdata2_term,
_04633_,C1,_01626_,eco2_rdata2_term,
spare_g0_o21ai_0,A1,spare_g0_lo,_01526_,read data bit 0: COUNT_EN on a CTRL read or 1 on an ID read
spare_g0_o21ai_0,A2,spare_g0_lo,_01494_,
spare_g0_o21ai_0,B1,spare_g0_lo,_01610_,
spare_g0_o21ai_0,Y,,eco2_rdata0_term,
remap5416,C1,_01599_,eco2_rdata0_term,
