# The old logic that loads s5_la_r and s5_la_i in demod_eco2's final netlist (66 cells),
# written by eco/change3/spares.py --write-cone from that netlist
point u_eq.s5_la_i[0]$_DFF_P_ D=net5271
point u_eq.s5_la_i[1]$_DFF_P_ D=net5272
point u_eq.s5_la_i[2]$_DFF_P_ D=net5273
point u_eq.s5_la_i[3]$_DFF_P_ D=u_eq._00575_
point u_eq.s5_la_r[0]$_DFF_P_ D=net5268
point u_eq.s5_la_r[1]$_DFF_P_ D=net5269
point u_eq.s5_la_r[2]$_DFF_P_ D=net5270
point u_eq.s5_la_r[3]$_DFF_P_ D=u_eq._00459_
cell rebuffer2667 sky130_fd_sc_hd__inv_1 A=u_eq._00550_ Y=net2659
cell rebuffer5150 sky130_fd_sc_hd__buf_1 A=u_eq._00448_ X=net5142
cell rebuffer5151 sky130_fd_sc_hd__buf_1 A=u_eq._00453_ X=net5143
cell rebuffer5152 sky130_fd_sc_hd__buf_1 A=u_eq._00564_ X=net5144
cell rebuffer5276 sky130_fd_sc_hd__buf_1 A=u_eq._00454_ X=net5268
cell rebuffer5277 sky130_fd_sc_hd__buf_1 A=u_eq._00456_ X=net5269
cell rebuffer5278 sky130_fd_sc_hd__buf_1 A=u_eq._00458_ X=net5270
cell rebuffer5279 sky130_fd_sc_hd__buf_1 A=u_eq._00570_ X=net5271
cell rebuffer5280 sky130_fd_sc_hd__buf_1 A=u_eq._00572_ X=net5272
cell rebuffer5281 sky130_fd_sc_hd__buf_1 A=u_eq._00574_ X=net5273
cell u_eq._05117_ sky130_fd_sc_hd__nand2_1 A=u_eq.s4_u_r[3] B=u_eq.s4_u_r[2] Y=u_eq._00432_
cell u_eq._05118_ sky130_fd_sc_hd__o21ai_0 A1=u_eq.s4_u_r[2] A2=u_eq.s4_u_r[3] B1=u_eq._00432_ Y=u_eq._00433_
cell u_eq._05119_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_r[15] Y=u_eq._00434_
cell u_eq._05120_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_r[4] Y=u_eq._00435_
cell u_eq._05121_ sky130_fd_sc_hd__nor2_1 A=u_eq._00435_ B=u_eq._00432_ Y=u_eq._00436_
cell u_eq._05122_ sky130_fd_sc_hd__nand2_1 A=u_eq._00436_ B=u_eq.s4_u_r[5] Y=u_eq._00437_
cell u_eq._05123_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_r[6] Y=u_eq._00438_
cell u_eq._05124_ sky130_fd_sc_hd__nand2_1 A=u_eq._00437_ B=u_eq._00438_ Y=u_eq._00439_
cell u_eq._05125_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_r[8] Y=u_eq._00440_
cell u_eq._05126_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_r[7] Y=u_eq._00441_
cell u_eq._05127_ sky130_fd_sc_hd__nand2_1 A=u_eq.s4_u_r[11] B=u_eq.s4_u_r[12] Y=u_eq._00442_
cell u_eq._05128_ sky130_fd_sc_hd__nor3_1 A=u_eq._00440_ B=u_eq._00441_ C=u_eq._00442_ Y=u_eq._00443_
cell u_eq._05129_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_r[10] Y=u_eq._00444_
cell u_eq._05130_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_r[9] Y=u_eq._00445_
cell u_eq._05131_ sky130_fd_sc_hd__nor2_1 A=u_eq._00444_ B=u_eq._00445_ Y=u_eq._00446_
cell u_eq._05132_ sky130_fd_sc_hd__and2_0 A=u_eq.s4_u_r[14] B=u_eq.s4_u_r[13] X=u_eq._00447_
cell u_eq._05133_ sky130_fd_sc_hd__a41oi_1 A1=u_eq._00447_ A2=u_eq._00446_ A3=u_eq._00443_ A4=u_eq._00439_ B1=u_eq._00434_ Y=u_eq._00448_
cell u_eq._05134_ sky130_fd_sc_hd__nor2_1 A=u_eq.s4_u_r[12] B=u_eq.s4_u_r[11] Y=u_eq._00449_
cell u_eq._05135_ sky130_fd_sc_hd__nor2_1 A=u_eq.s4_u_r[13] B=u_eq.s4_u_r[14] Y=u_eq._00450_
cell u_eq._05136_ sky130_fd_sc_hd__nor3_1 A=u_eq.s4_u_r[7] B=u_eq.s4_u_r[10] C=u_eq.s4_u_r[8] Y=u_eq._00451_
cell u_eq._05137_ sky130_fd_sc_hd__nand4_1 A=u_eq._00445_ B=u_eq._00450_ C=u_eq._00449_ D=u_eq._00451_ Y=u_eq._00452_
cell u_eq._05138_ sky130_fd_sc_hd__o21ai_0 A1=u_eq._00439_ A2=u_eq._00452_ B1=u_eq._00434_ Y=u_eq._00453_
cell u_eq._05139_ sky130_fd_sc_hd__o21ai_0 A1=u_eq._00433_ A2=net5142 B1=net5143 Y=u_eq._00454_
cell u_eq._05140_ sky130_fd_sc_hd__a21o_1 A1=u_eq._00432_ A2=u_eq._00435_ B1=u_eq._00436_ X=u_eq._00455_
cell u_eq._05141_ sky130_fd_sc_hd__o21ai_1 A1=u_eq._00455_ A2=net5142 B1=net5143 Y=u_eq._00456_
cell u_eq._05142_ sky130_fd_sc_hd__o21ai_0 A1=u_eq.s4_u_r[5] A2=u_eq._00436_ B1=u_eq._00437_ Y=u_eq._00457_
cell u_eq._05143_ sky130_fd_sc_hd__o21ai_1 A1=u_eq._00457_ A2=net5142 B1=net5143 Y=u_eq._00458_
cell u_eq._05144_ sky130_fd_sc_hd__o31a_2 A1=u_eq._00438_ A2=u_eq._00437_ A3=net5142 B1=u_eq.s4_u_r[15] X=u_eq._00459_
cell u_eq._05227_ sky130_fd_sc_hd__nand2_1 A=u_eq.s4_u_i[3] B=u_eq.s4_u_i[2] Y=u_eq._00548_
cell u_eq._05228_ sky130_fd_sc_hd__o21ai_0 A1=u_eq.s4_u_i[2] A2=u_eq.s4_u_i[3] B1=u_eq._00548_ Y=u_eq._00549_
cell u_eq._05229_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_i[15] Y=u_eq._00550_
cell u_eq._05230_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_i[4] Y=u_eq._00551_
cell u_eq._05231_ sky130_fd_sc_hd__nor2_1 A=u_eq._00551_ B=u_eq._00548_ Y=u_eq._00552_
cell u_eq._05232_ sky130_fd_sc_hd__nand2_1 A=u_eq._00552_ B=u_eq.s4_u_i[5] Y=u_eq._00553_
cell u_eq._05233_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_i[6] Y=u_eq._00554_
cell u_eq._05234_ sky130_fd_sc_hd__nand2_1 A=u_eq._00553_ B=u_eq._00554_ Y=u_eq._00555_
cell u_eq._05235_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_i[7] Y=u_eq._00556_
cell u_eq._05236_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_i[8] Y=u_eq._00557_
cell u_eq._05237_ sky130_fd_sc_hd__nand2_1 A=u_eq.s4_u_i[11] B=u_eq.s4_u_i[12] Y=u_eq._00558_
cell u_eq._05238_ sky130_fd_sc_hd__nor3_1 A=u_eq._00556_ B=u_eq._00557_ C=u_eq._00558_ Y=u_eq._00559_
cell u_eq._05239_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_i[10] Y=u_eq._00560_
cell u_eq._05240_ sky130_fd_sc_hd__inv_1 A=u_eq.s4_u_i[9] Y=u_eq._00561_
cell u_eq._05241_ sky130_fd_sc_hd__nand2_1 A=u_eq.s4_u_i[13] B=u_eq.s4_u_i[14] Y=u_eq._00562_
cell u_eq._05242_ sky130_fd_sc_hd__nor3_1 A=u_eq._00560_ B=u_eq._00561_ C=u_eq._00562_ Y=u_eq._00563_
cell u_eq._05243_ sky130_fd_sc_hd__a31oi_1 A1=u_eq._00563_ A2=u_eq._00559_ A3=u_eq._00555_ B1=u_eq._00550_ Y=u_eq._00564_
cell u_eq._05244_ sky130_fd_sc_hd__nor2_1 A=u_eq.s4_u_i[12] B=u_eq.s4_u_i[11] Y=u_eq._00565_
cell u_eq._05245_ sky130_fd_sc_hd__and3_1 A=u_eq._00565_ B=u_eq._00557_ C=u_eq._00556_ X=u_eq._00566_
cell u_eq._05246_ sky130_fd_sc_hd__nor2_1 A=u_eq.s4_u_i[13] B=u_eq.s4_u_i[14] Y=u_eq._00567_
cell u_eq._05247_ sky130_fd_sc_hd__nand4_1 A=u_eq._00566_ B=u_eq._00561_ C=u_eq._00560_ D=u_eq._00567_ Y=u_eq._00568_
cell u_eq._05248_ sky130_fd_sc_hd__o21ai_1 A1=u_eq._00555_ A2=u_eq._00568_ B1=u_eq._00550_ Y=u_eq._00569_
cell u_eq._05249_ sky130_fd_sc_hd__o21ai_0 A1=u_eq._00549_ A2=net5144 B1=u_eq._00569_ Y=u_eq._00570_
cell u_eq._05250_ sky130_fd_sc_hd__a21o_1 A1=u_eq._00548_ A2=u_eq._00551_ B1=u_eq._00552_ X=u_eq._00571_
cell u_eq._05251_ sky130_fd_sc_hd__o21ai_0 A1=u_eq._00571_ A2=net5144 B1=u_eq._00569_ Y=u_eq._00572_
cell u_eq._05252_ sky130_fd_sc_hd__o21ai_0 A1=u_eq.s4_u_i[5] A2=u_eq._00552_ B1=u_eq._00553_ Y=u_eq._00573_
cell u_eq._05253_ sky130_fd_sc_hd__o21ai_0 A1=u_eq._00573_ A2=net5144 B1=u_eq._00569_ Y=u_eq._00574_
cell u_eq._05254_ sky130_fd_sc_hd__o31a_1 A1=u_eq._00554_ A2=u_eq._00553_ A3=net5144 B1=net2659 X=u_eq._00575_
