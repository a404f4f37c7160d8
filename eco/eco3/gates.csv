gate,level,group,pixel,flops,enable,events,bound
g_exchange[0].u_west_gate,tile,xw_amp,0,16,event_valid[0] | xw_valid[0] | !rst_adc_n,own,2
g_exchange[1].u_west_gate,tile,xw_amp,1,16,event_valid[1] | xw_valid[1] | !rst_adc_n,own,2
g_exchange[2].u_west_gate,tile,xw_amp,2,16,event_valid[2] | xw_valid[2] | !rst_adc_n,own,2
g_exchange[3].u_west_gate,tile,xw_amp,3,16,event_valid[3] | xw_valid[3] | !rst_adc_n,own,2
g_exchange[0].u_east_gate,tile,xe_amp,0,16,event_valid[0] | xe_valid[0] | !rst_adc_n,own,2
g_exchange[1].u_east_gate,tile,xe_amp,1,16,event_valid[1] | xe_valid[1] | !rst_adc_n,own,2
g_exchange[2].u_east_gate,tile,xe_amp,2,16,event_valid[2] | xe_valid[2] | !rst_adc_n,own,2
g_exchange[3].u_east_gate,tile,xe_amp,3,16,event_valid[3] | xe_valid[3] | !rst_adc_n,own,2
g_neighbour[0].u_above_gate,tile,above_amp,0,16,nw_valid[0] | (|above_amp[15:0]) | !rst_adc_n,north,2
g_neighbour[1].u_above_gate,tile,above_amp,1,16,nw_valid[1] | (|above_amp[31:16]) | !rst_adc_n,north,2
g_neighbour[2].u_above_gate,tile,above_amp,2,16,nw_valid[2] | (|above_amp[47:32]) | !rst_adc_n,north,2
g_neighbour[3].u_above_gate,tile,above_amp,3,16,nw_valid[3] | (|above_amp[63:48]) | !rst_adc_n,north,2
g_neighbour[0].u_below_gate,tile,below_amp,0,16,ne_valid[0] | (|below_amp[15:0]) | !rst_adc_n,south,2
g_neighbour[1].u_below_gate,tile,below_amp,1,16,ne_valid[1] | (|below_amp[31:16]) | !rst_adc_n,south,2
g_neighbour[2].u_below_gate,tile,below_amp,2,16,ne_valid[2] | (|below_amp[47:32]) | !rst_adc_n,south,2
g_neighbour[3].u_below_gate,tile,below_amp,3,16,ne_valid[3] | (|below_amp[63:48]) | !rst_adc_n,south,2
u_cluster.g_aligned[0].u_aligned_gate,tile,own_amp_aligned,0,16,u_cluster.own_valid[0] | u_cluster.own_valid_aligned[0] | !u_cluster.rst_n,own,2
u_cluster.g_aligned[1].u_aligned_gate,tile,own_amp_aligned,1,16,u_cluster.own_valid[1] | u_cluster.own_valid_aligned[1] | !u_cluster.rst_n,own,2
u_cluster.g_aligned[2].u_aligned_gate,tile,own_amp_aligned,2,16,u_cluster.own_valid[2] | u_cluster.own_valid_aligned[2] | !u_cluster.rst_n,own,2
u_cluster.g_aligned[3].u_aligned_gate,tile,own_amp_aligned,3,16,u_cluster.own_valid[3] | u_cluster.own_valid_aligned[3] | !u_cluster.rst_n,own,2
u_cluster.g_history[0].g_age[0].g_column[0].u_history_gate,tile,history[ABOVE][0],0,16,(|above_amp[15:0]) | (|u_cluster.history[0][0][15:0]) | !u_cluster.rst_n,north,2
u_cluster.g_history[0].g_age[0].g_column[1].u_history_gate,tile,history[ABOVE][0],1,16,(|above_amp[31:16]) | (|u_cluster.history[0][0][31:16]) | !u_cluster.rst_n,north,2
u_cluster.g_history[0].g_age[0].g_column[2].u_history_gate,tile,history[ABOVE][0],2,16,(|above_amp[47:32]) | (|u_cluster.history[0][0][47:32]) | !u_cluster.rst_n,north,2
u_cluster.g_history[0].g_age[0].g_column[3].u_history_gate,tile,history[ABOVE][0],3,16,(|above_amp[63:48]) | (|u_cluster.history[0][0][63:48]) | !u_cluster.rst_n,north,2
u_cluster.g_history[0].g_age[1].g_column[0].u_history_gate,tile,history[ABOVE][1],0,16,(|u_cluster.history[0][0][15:0]) | (|u_cluster.history[0][1][15:0]) | !u_cluster.rst_n,north,2
u_cluster.g_history[0].g_age[1].g_column[1].u_history_gate,tile,history[ABOVE][1],1,16,(|u_cluster.history[0][0][31:16]) | (|u_cluster.history[0][1][31:16]) | !u_cluster.rst_n,north,2
u_cluster.g_history[0].g_age[1].g_column[2].u_history_gate,tile,history[ABOVE][1],2,16,(|u_cluster.history[0][0][47:32]) | (|u_cluster.history[0][1][47:32]) | !u_cluster.rst_n,north,2
u_cluster.g_history[0].g_age[1].g_column[3].u_history_gate,tile,history[ABOVE][1],3,16,(|u_cluster.history[0][0][63:48]) | (|u_cluster.history[0][1][63:48]) | !u_cluster.rst_n,north,2
u_cluster.g_history[1].g_age[0].g_column[0].u_history_gate,tile,history[OWN][0],0,16,u_cluster.own_valid_aligned[0] | u_cluster.center_valid[0] | !u_cluster.rst_n,own,2
u_cluster.g_history[1].g_age[0].g_column[1].u_history_gate,tile,history[OWN][0],1,16,u_cluster.own_valid_aligned[1] | u_cluster.center_valid[1] | !u_cluster.rst_n,own,2
u_cluster.g_history[1].g_age[0].g_column[2].u_history_gate,tile,history[OWN][0],2,16,u_cluster.own_valid_aligned[2] | u_cluster.center_valid[2] | !u_cluster.rst_n,own,2
u_cluster.g_history[1].g_age[0].g_column[3].u_history_gate,tile,history[OWN][0],3,16,u_cluster.own_valid_aligned[3] | u_cluster.center_valid[3] | !u_cluster.rst_n,own,2
u_cluster.g_history[1].g_age[1].g_column[0].u_history_gate,tile,history[OWN][1],0,16,u_cluster.center_valid[0] | (|u_cluster.history[1][1][15:0]) | !u_cluster.rst_n,own,2
u_cluster.g_history[1].g_age[1].g_column[1].u_history_gate,tile,history[OWN][1],1,16,u_cluster.center_valid[1] | (|u_cluster.history[1][1][31:16]) | !u_cluster.rst_n,own,2
u_cluster.g_history[1].g_age[1].g_column[2].u_history_gate,tile,history[OWN][1],2,16,u_cluster.center_valid[2] | (|u_cluster.history[1][1][47:32]) | !u_cluster.rst_n,own,2
u_cluster.g_history[1].g_age[1].g_column[3].u_history_gate,tile,history[OWN][1],3,16,u_cluster.center_valid[3] | (|u_cluster.history[1][1][63:48]) | !u_cluster.rst_n,own,2
u_cluster.g_history[2].g_age[0].g_column[0].u_history_gate,tile,history[BELOW][0],0,16,(|below_amp[15:0]) | (|u_cluster.history[2][0][15:0]) | !u_cluster.rst_n,south,2
u_cluster.g_history[2].g_age[0].g_column[1].u_history_gate,tile,history[BELOW][0],1,16,(|below_amp[31:16]) | (|u_cluster.history[2][0][31:16]) | !u_cluster.rst_n,south,2
u_cluster.g_history[2].g_age[0].g_column[2].u_history_gate,tile,history[BELOW][0],2,16,(|below_amp[47:32]) | (|u_cluster.history[2][0][47:32]) | !u_cluster.rst_n,south,2
u_cluster.g_history[2].g_age[0].g_column[3].u_history_gate,tile,history[BELOW][0],3,16,(|below_amp[63:48]) | (|u_cluster.history[2][0][63:48]) | !u_cluster.rst_n,south,2
u_cluster.g_history[2].g_age[1].g_column[0].u_history_gate,tile,history[BELOW][1],0,16,(|u_cluster.history[2][0][15:0]) | (|u_cluster.history[2][1][15:0]) | !u_cluster.rst_n,south,2
u_cluster.g_history[2].g_age[1].g_column[1].u_history_gate,tile,history[BELOW][1],1,16,(|u_cluster.history[2][0][31:16]) | (|u_cluster.history[2][1][31:16]) | !u_cluster.rst_n,south,2
u_cluster.g_history[2].g_age[1].g_column[2].u_history_gate,tile,history[BELOW][1],2,16,(|u_cluster.history[2][0][47:32]) | (|u_cluster.history[2][1][47:32]) | !u_cluster.rst_n,south,2
u_cluster.g_history[2].g_age[1].g_column[3].u_history_gate,tile,history[BELOW][1],3,16,(|u_cluster.history[2][0][63:48]) | (|u_cluster.history[2][1][63:48]) | !u_cluster.rst_n,south,2
u_cluster.g_pixel[0].u_sum_gate,tile,row_sum,0,54,u_cluster.center_valid[0],own,1
u_cluster.g_pixel[1].u_sum_gate,tile,row_sum,1,54,u_cluster.center_valid[1],own,1
u_cluster.g_pixel[2].u_sum_gate,tile,row_sum,2,54,u_cluster.center_valid[2],own,1
u_cluster.g_pixel[3].u_sum_gate,tile,row_sum,3,54,u_cluster.center_valid[3],own,1
u_cluster.g_energy[0].u_energy_gate,tile,energy,0,16,u_cluster.candidate[0],candidate,1
u_cluster.g_energy[1].u_energy_gate,tile,energy,1,16,u_cluster.candidate[1],candidate,1
u_cluster.g_energy[2].u_energy_gate,tile,energy,2,16,u_cluster.candidate[2],candidate,1
u_cluster.g_energy[3].u_energy_gate,tile,energy,3,16,u_cluster.candidate[3],candidate,1
u_bank0.u_bin_gate,top,event_bin,,12,|u_bank0.cnt_valid,counted,1
u_bank1.u_bin_gate,top,event_bin,,12,|u_bank1.cnt_valid,counted,1
u_bank2.u_bin_gate,top,event_bin,,12,|u_bank2.cnt_valid,counted,1
u_bank3.u_bin_gate,top,event_bin,,12,|u_bank3.cnt_valid,counted,1
u_bank0.u_clear_gate,top,clear_address,,8,u_bank0.clearing,reset,256
u_bank1.u_clear_gate,top,clear_address,,8,u_bank1.clearing,reset,256
u_bank2.u_clear_gate,top,clear_address,,8,u_bank2.clearing,reset,256
u_bank3.u_clear_gate,top,clear_address,,8,u_bank3.clearing,reset,256
