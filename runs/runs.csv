run,id,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
synth-1,rtl f68155b flow 183769b,synthesis,-89,,,,,6578,46934
place-1,rtl f68155b flow 183769b,placement,5.7,0.0,17.0,,,7377,49878
