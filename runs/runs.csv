run,id,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,power_mw
synth-1,rtl f68155b flow 183769b,synthesis,-89,,,,,6578,46934,
place-1,rtl f68155b flow 183769b,placement,5.7,0.0,17.0,,,7377,49878,
cts-1,rtl 4599adb,clock tree and repair,17.6,0.0,9.7,,,15245,,
groute-1,rtl 4599adb,global route and repair,9.1,0.0,9.8,0,,15269,,
droute-1,rtl 4599adb,detailed route and repair,15.6,0.0,12.1,0,0,15291,,
eco-1,rtl 4599adb,fill and eco,15.6,0.0,12.1,0,0,15291,44341,
regcopy-1,rtl 4599adb flow 3f6fdd3 + register copies,fill and eco,13.9,0.0,12.2,0,0,15359,44560,
cts-2,rtl 4599adb flow 90d208b,clock tree and repair,18.5,0.0,10.0,,,15249,,
groute-2,rtl 4599adb flow 90d208b,global route and repair,6.9,0.0,9.0,0,,15273,,
droute-2,rtl 4599adb flow 90d208b,detailed route and repair,9.6,0.0,11.8,0,0,15295,,
eco-2,rtl 4599adb flow 90d208b,fill and eco,9.6,0.0,11.8,0,0,15298,44436,
eco-3,rtl 4599adb flow a91dce7 (register copies; scan enables repaired),fill and eco,19.9,0.0,11.1,0,0,15399,,
eco-4,rtl 4599adb flow 66c047a (die 1.5:1),fill and eco,20.5,0.0,12.4,0,0,,,
cts-5,rtl 4599adb flow 321a0f9 (die 1.5:1; M6 pairs centred),clock tree and repair,22.1,0.0,10.0,,,15332,,
groute-5,rtl 4599adb flow 321a0f9 (die 1.5:1; M6 pairs centred),global route and repair,5.3,0.0,8.8,0,,15342,,
droute-5,rtl 4599adb flow 321a0f9 (die 1.5:1; M6 pairs centred),detailed route and repair,12.3,0.0,12.2,0,0,15360,,
eco-5,rtl 4599adb flow 321a0f9 (die 1.5:1; M6 pairs centred),fill and eco,12.3,0.0,12.2,0,0,15363,44438,
eco11-1,rtl ade13c2 on the 1.0 layout (clip count; 22 spare clusters),functional ECO and repair,12.1,0.0,9.6,0,0,15472,45344,
eco11-2,rtl ade13c2 on the 1.0 layout (clip count; 22 spare clusters),shift-mode hold and fill,12.1,0.0,12.2,0,0,15472,45344,
eco12-1,rtl eco/1.2 on the 1.1 layout (read term decoded from the read multiplexer's select),metal-only ECO,-251.6,,12.2,,,15472,45344,
eco12-2,rtl eco/1.2 on the 1.1 layout (own decode; AO22 after the old clear),metal-only ECO,-81.8,,12.2,,,15472,45344,
eco12-3,rtl eco/1.2 on the 1.1 layout (decode and enable in two parts; AOI21 and INVx4 after the old clear),metal-only ECO,-39.7,,12.2,,,15472,45344,
eco12-4,rtl eco/1.2 on the 1.1 layout (the clear's AND4 rewired; OAI22 for the rest),metal-only ECO,-2.7,,12.2,,,15472,45344,
eco12-5,rtl eco/1.2 on the 1.1 layout (OAI22 on the AND4's A pin; loads of QN in c01),metal-only ECO and shift-mode hold,12.1,0.0,12.2,0,0,15472,45344,
rev20-1,rtl eco/2.0 (a clock gate on each SRAM macro) on a new layout in the 1.2 floorplan,clock tree (power estimated on placement wires),16.0,0.0,9.8,,,15429,,44.77
rev20-2,the same with clock buffers and inverters counted in the register copying,clock tree (power estimated on placement wires),11.7,0.0,10.1,,,15450,44786,44.66
rev20-3,the same routed (the release 2.0 layout of signoff-12),sign-off,19.5,0.0,12.0,0,0,15505,45423,44.32
rev30-0,the 2.0 netlist (synthesized for 889 ps) at 800 ps in the 3.0 flow and the 2.0 floorplan,placement,-11.0,-37.5,9.4,,,15308,,
rev30-1,the 2.0 RTL synthesized for 800 ps,placement,0.3,0.0,13.4,,,15267,40596,
rev30-1,the 2.0 RTL synthesized for 800 ps,clock tree and repair,-10.9,-33.9,10.0,,,15512,,
rev30-1,the 2.0 RTL synthesized for 800 ps,global route and repair,-14.9,-98.7,10.0,0,,15529,,
rev30-2,rtl eco/3.0 (CORDIC sums formed ahead of its sign decisions) synthesized for 800 ps,placement,13.0,0.0,15.8,,,15283,40958,
rev30-2,rtl eco/3.0 (CORDIC sums formed ahead of its sign decisions) synthesized for 800 ps,clock tree and repair (power estimated on placement wires),7.1,0.0,10.0,,,15517,,49.39
rev30-2,rtl eco/3.0 (CORDIC sums formed ahead of its sign decisions) synthesized for 800 ps,global route and repair,7.8,0.0,9.9,0,,15553,,
rev30-2,rtl eco/3.0 (CORDIC sums formed ahead of its sign decisions) synthesized for 800 ps,fill and eco,9.8,0.0,12.1,0,0,15583,,
rev30-2,the same routed: SLVT 36.0% of cells against the bar of 28%,sign-off,16.7,0.0,8.8,0,0,,46174,48.98
rev30-3,the same with SLVT cells swapped to LVT after routing down to 26.0% (setup floor 8 ps),sign-off,9.6,0.0,8.9,0,0,,46174,48.62
rev30-4,the same with the swap giving up no setup slack (the release 3.0 layout),sign-off,16.7,0.0,8.9,0,0,,46174,48.61
rev40-1,rtl eco/4.0 (delay buffer in two 256 x 256 macros) with the macros as a facing pair,placement,18.6,0.0,17.2,,,15085,,
rev40-1,the same,clock tree,19.3,0.0,10.0,,,15358,,
rev40-1,the same,global route,10.2,0.0,9.6,0,,15381,,
rev40-2,rtl eco/4.0 with the macros back to back,placement,-25.6,-25.6,15.7,,,15087,,
rev40-2,the same,clock tree,15.2,0.0,10.1,,,15344,,
rev40-2,the same,global route,9.1,0.0,9.4,0,,15362,,
rev40-1,the facing pair routed (the 4.0 layout of 554b3ce),fill and eco,13.0,0.0,12.2,0,0,15412,,
rev40-1,the same (power from make power-check-4.0; the sign-off power check is open),sign-off,18.0,0.0,9.4,0,0,,45823,40.88
signoff-16,release run of 6bcff44: the 4.0 layout of 554b3ce on the corrected 4.0 limits,sign-off,18.0,0.0,9.4,0,0,,45823,40.73
rev50-1,rtl eco/5.0 (windows in one 256 x 128 macro) one build at medium effort with 4.0's flow settings and the window macro flush north,placement,29.9,0.0,16.9,,,13490,,
rev50-1,the same,clock tree,19.8,0.0,10.0,,,13681,,
rev50-1,the same,global route,14.0,0.0,9.8,0,,13681,,
rev50-2,the same with the window macro flush south,placement,25.4,0.0,15.8,,,13482,,
rev50-2,the same,clock tree,15.6,0.0,10.0,,,13674,,
rev50-2,the same,global route,12.7,0.0,10.0,0,,13687,,
rev50-3,rev50-1 on one build at high effort,placement,43.3,0.0,13.5,,,13488,,
rev50-3,the same,global route,11.6,0.0,9.5,0,,13684,,
rev50-3,the same,fill and eco,17.0,0.0,12.0,0,0,13720,,
rev50-gp,rev50-3 with placement keeping none of its repairs,global route,10.4,0.0,-2.3,0,,13679,,
rev50-spend,rev50-3 with placement and repair spending slack on area,global route,12.3,0.0,10.1,0,,13686,,
rev50-t2a,rev50-3 with BUFx2 port buffers; the kit's hold cells; 30 sinks a copy; cells with 40 ps one size down after routing,fill and eco,13.6,0.0,12.1,0,0,13667,,
rev50-t2b,rev50-t2a with a 5 ps hold margin,fill and eco,21.7,0.0,7.5,0,0,13644,,
rev50-t3,rev50-t2b with 25 ps; a 15 ps floor; a 4 ps hold margin,fill and eco,11.3,0.0,7.6,0,0,13604,,
rev50-t4,rev50-t3 with 15 ps and a 10 ps floor,fill and eco,7.5,0.0,8.0,0,0,13615,,
rev50-t4b,rev50-t3 with 20 ps and a 12 ps floor,fill and eco,8.4,0.0,8.0,0,0,13614,,
rev50-4,rev50-t3 on the best of four builds at high effort (the smaller outline) with the window macro flush north,global route,11.3,0.0,5.6,0,,13523,,
rev50-5,the same with the window macro flush south,global route,9.6,0.0,6.7,0,,13532,,
rev50-4,rev50-4 routed (the first 5.0 layout),fill and eco,10.9,0.0,7.7,0,0,13503,,
rev50-4,the same (sign-off at the plain bars),sign-off,17.1,0.0,5.7,0,0,,,40.099
rev50-6,rev50-4 with the lane select copied; downsizing refusing new slew or load violations with a 20 ps floor (the layout of 3725a99),fill and eco,13.4,0.0,6.3,0,0,13495,,
rev50-6,the same (record run with --record),sign-off,18.7,0.0,6.2,0,0,,43932,39.861
signoff-17,release run of 8ee984a: the 5.0 layout of 3725a99,sign-off,18.7,0.0,6.2,0,0,,43932,39.861
rev60-column,5.0 netlist in the tall slot: delay macros stacked flush east with the window macro R0 flush north in the west (E60_PLACE=column),placement,18.9,0.0,9.7,,,13349,,
rev60-column,the same,clock tree,15.6,0.0,5.3,,,13482,,
rev60-column,the same,global route,11.2,0.0,5.5,0,,13511,,
rev60-pair,5.0 netlist in the tall slot: facing pair flush east between the ingress and derotator bands with the window macro R180 in the northwest (E60_PLACE=pair),placement,24.1,0.0,19.9,,,13316,,
rev60-pair,the same,clock tree,16.2,0.0,5.2,,,13462,,
rev60-pair,the same,global route,12.7,0.0,6.9,0,,13485,,
rev60-1,rev60-pair routed (the first 6.0 layout),fill and eco,12.2,0.0,5.3,0,0,13449,,
rev60-1,the same (make signoff-6.0 SIGNOFF_ARGS=--record): electrical failed on one downsized write data net at 323 ps against 320 and the own layout check on 29.5% SLVT against 28%,sign-off,19.3,0.0,5.2,0,0,,,39.795
rev60-2,rev60-1 with downsized nets held to 300 ps and SLVT cells back to LVT down to 26%,fill and eco,12.3,0.0,5.4,0,0,13449,,
signoff-18,release run of 19da1f5: the 6.0 layout (rev60-2),sign-off,18.3,0.0,5.2,0,0,,43571,39.716
rev60-3,rtl 7f87978 (solver start) synthesized anew at high effort from four builds: 5584.1 um2 of cells at the 6.0 floorplan,placement,26.4,0.0,20.9,,,13327,,
rev60-3,rtl 7f87978 (solver start) synthesized anew at high effort from four builds: 5584.1 um2 of cells at the 6.0 floorplan,clock tree and repair,16.5,0.0,5.0,,,13489,,
rev60-3,rtl 7f87978 (solver start) synthesized anew at high effort from four builds: 5584.1 um2 of cells at the 6.0 floorplan,global route and repair,12.7,0.0,5.7,2,,13500,,
rev60-3,rtl 7f87978 (solver start) synthesized anew at high effort from four builds: 5584.1 um2 of cells at the 6.0 floorplan,fill and eco,15.0,0.0,6.1,0,0,13469,,
rev60-3,the same (make signoff-6.0 SIGNOFF_ARGS=--record),sign-off,19.9,0.0,6.0,0,0,,43365,39.699
rev30-5,rtl 7f87978 on 3.0 from one synthesis build with the 3.0 flow,fill and eco,14.9,0.0,12.3,,,15646,,
rev30-5,the same (make signoff-3.0 SIGNOFF_ARGS=--record): the own layout check failed on 54.8% at the floorplan against 54 +-0.5%,sign-off,,,,,,,,
rev30-6,rtl 7f87978 on 3.0 synthesized at high effort from four builds with the 3.0 flow,fill and eco,14.0,0.0,11.7,,,15491,,
rev30-6,the same (make signoff-3.0 SIGNOFF_ARGS=--record): the own layout check failed on the lane and bank selects with 67 and 133 sinks in one flop,sign-off,18.4,0.0,7.3,0,0,,44890,48.546
rev30-7,rev30-6 with both selects copied by the flow (commit 9d7af4f),placement,14.5,0.0,12.7,,,15200,,
rev30-7,rev30-6 with both selects copied by the flow (commit 9d7af4f),clock tree and repair,14.4,0.0,10.0,,,15415,,
rev30-7,rev30-6 with both selects copied by the flow (commit 9d7af4f),global route and repair,9.1,0.0,8.4,1800,,15446,,
rev30-7,rev30-6 with both selects copied by the flow (commit 9d7af4f),fill and eco,13.2,0.0,12.3,0,0,15482,,
rev30-7,the same (make signoff-3.0 SIGNOFF_ARGS=--record),sign-off,17.1,0.0,9.5,0,0,,44945,48.519
rev30-8,rev30-7 with each lane-select copy on a port buffer of its own (working tree before 6110fdf; hold buffers still allowed on the port net),clock tree and repair,14.2,0.0,10.0,,,15433,,
rev30-8,rev30-7 with each lane-select copy on a port buffer of its own (working tree before 6110fdf; hold buffers still allowed on the port net),global route and repair,8.8,0.0,9.5,,,15453,,
rev30-8,rev30-7 with each lane-select copy on a port buffer of its own (working tree before 6110fdf; hold buffers still allowed on the port net),fill and eco,9.5,0.0,12.0,0,0,15491,,
rev30-9,rev30-8 with the port net kept from the repairs (commit 6110fdf),clock tree and repair,14.2,0.0,10.0,,,15433,,
rev30-9,rev30-8 with the port net kept from the repairs (commit 6110fdf),global route and repair,10.4,0.0,10.1,1644,,15461,,
rev30-9,rev30-8 with the port net kept from the repairs (commit 6110fdf),fill and eco,12.0,0.0,11.9,0,0,15500,,
rev30-9,the same (make signoff-3.0 SIGNOFF_ARGS=--record),sign-off,15.2,0.0,8.1,0,0,,44849,48.509
