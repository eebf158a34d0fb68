level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
irf_slice,route-1,8_cts,,,10.0,,,3805.1,RVT tree and BUFx2 hold cells; 1110 hold buffers; 51.3% utilization
irf_slice,route-2,8_cts,97.8,0,10.3,,,3745.3,LVT tree at 10 ps skew; delay cells for hold; hold margin 10 ps
irf_slice,route-2,9_groute,81.8,0,8.4,80,,3745.3,layer adjustment 0.25; 80 gcell edges over on M3 and M5
irf_slice,route-3,9_groute,82.1,0,8.3,0,,3745.3,layer adjustment 0.15
irf_slice,route-3,11_finish,82.3,0,7.1,0,0,3745.3,routed and extracted; 7.1 ps of hold at FF
irf_slice,route-4,8_cts,,,,,,,hold margin 15 ps; hold cells on the shared res_data path of 5 ports; stopped by the bypass check
irf_slice,route-5,8_cts,96.8,0,15.2,,,3756.3,stage 1 branch cells; shared path frozen through repair
irf_slice,route-5,9_groute,81.0,0,12.4,0,,3756.3,
irf_slice,route-5,11_finish,100.3,0,14.0,0,0,3756.3,routed and extracted; 50.6% utilization; signed off in part
irf_top,route-1,8_cts,29.2,0,10.0,,,4589.2,LVT chain of four HB4 cells at the axi_clk root; gap -7.2 ps at SS and +13.1 ps at FF; 961 hold cells
irf_top,route-2,8_cts,54.7,0,10.0,,,4585.8,LVT chain of three HB4 and three BUFx2; gap +0.2 ps at SS and +16.6 ps at FF
irf_top,route-3,8_cts,14.1,0,10.0,,,,SLVT chain of seven cells; gap +0.9 ps at SS and +3.4 ps at FF; worst path scan_en to u_slice_2
irf_top,route-3,9_groute,-222.8,-2465.9,-37.1,944,,,adjustment 0.15 and no repair; clk trunks 76 ps over the estimate of the tree
irf_top,route-4,8_cts,12.6,0,9.9,,,4600.3,scan_en branch of its own to the slices; 967 hold cells
irf_top,route-4,9_groute,-50.1,-157.7,-16.4,67,,,repair_design on routed estimates added 11044 buffers and 4144 hold cells
irf_top,route-5,9_groute,4.8,0,4.5,27,,,repair_timing; hold margin 2 ps added 3349 delay cells
irf_top,route-6,9_groute,-18.2,-29.9,-11.1,29,,,setup repair alone and a full second route
irf_top,route-7,9_groute,42.1,0,0.1,21,,,incremental second route; axi_clk chain lengthened by four cells; adjustment 0.05
irf_top,route-8,9_groute,42.8,0,-0.1,0,,,adjustment 0
irf_top,route-8,10_droute,,,,0,44,,one call of 24 rounds in 20 min; violations at the north-west corner of u_slice_3
irf_top,route-9,10_droute,,,,0,9,,second call
irf_top,route-10,9_groute,46.6,0,-11.8,0,,,cells over the monitor channel padded by one site; 17983 tracks over 115% against 9865; dropped
irf_top,route-11,10_droute,,,,0,6,,four calls in 45 min; six shorts left by u_slice_3
irf_top,route-11,11_finish,28.9,0,1.4,0,6,4674.8,routed and extracted from the open route; four detoured nets over the slew limit
irf_top,route-12,12_eco,93.4,0,0.1,,0,4916.7,14 HB1xp67 on the D and SI pins of the rd_addr hold misses (-5.5 ps at FF); 28 nets rerouted; flat timing still misses hold at FF by 12.5 ps on port paths
irf_top,route-13,12_eco,93.4,0,7.6,,0,4700.1,169 delay cells on ends under 7.5 ps in the own or the flat analysis at FF; flat hold -12.5 to +2.4 ps; release run at cfdbd06
irf_top,place-trial,9_groute,,,,137,,,no placement buffers kept in 5_gplace; 15836 buffers at 7_dplace; global route overflowed; dropped
irf_slice,g900-1,9_groute,26.9,0,13.4,0,,,flow at 1111 ps from synthesis on; synthesis estimate met with 2 ps to spare
irf_slice,g900-1,11_finish,34.8,0,14.8,0,0,3749.8,26555 cells; 51.4% utilization; 0 SLVT; sign-off at 900 MHz setup +62.8 hold +14.0 (whole run failed on the workload period only)
irf_top,g900-1,9_groute,44.5,0,1.0,0,,,flow at 1111 ps on the 900 MHz slice views; no overflow
irf_top,g900-1,11_finish,51.3,0,2.7,0,0,4580.3,36146 cells; 7.8% SLVT
irf_top,g900-1,12_eco,51.3,0,7.6,,0,,129 delay cells at a 7.5 ps margin; sign-off slack run at 900 MHz setup +65.9 hold +4.1; hold gap to sign-off up to 9.8 ps
irf_top,g900-2,12_eco,51.6,0,12.0,,0,,391 delay cells at a 12.0 ps margin; flat hold at FF -4.3 to +11.3 ps; sign-off slack run at 900 MHz setup +66.0 hold +8.9; hold gap up to 10.0 ps
irf_top,eco-1,12_eco,-32.0,-32.0,-24.2,,0,,error log ECO first trial; count adder -32 ps at SS as synthesis sized it; restitched chain 36 bypassed release delay cells on SI pins (-47.5 ps before the hold step); hold step failed
irf_top,eco-2,12_eco,52.1,0,12.0,,0,,new cells sized for setup with start cells held; new flops inserted behind the nearest chain flop; 13 start cells pushed one site by the hold step's delay cells; nets rerouted 892
irf_top,eco-3,11_patch,52.1,0,4.7,,0,,start cells saved firm; 310 cells copied; 87 swept; chain 36 at 521; frozen alone: 317 added; 0 moved; 683 nets rerouted
irf_top,eco-3,12_eco,52.1,0,12.0,,0,,90 delay cells (88 on old u_issue and u_bypass_ctrl ends); frozen: 407 added; 87 removed; 0 moved; 862 nets rerouted
irf_slice_recovered,rec-1,11_finish,-1.2,-1.2,13.6,0,0,3711.1,power-priced placement and repair with slack given away; 64-sink tree leaves; BUFx4 root delay; par_err -1.2 ps at 900 MHz; port registers +9.05 ps at SS (latest); estimate 7.64 mW; sign-off power run 7.469 mW
irf_slice_recovered,rec-2,11_finish,18.7,0,11.9,0,0,3730.9,rec-1 without slack given away; root delay cell chosen from a list; estimate 7.71 mW
irf_slice_recovered,rec-3,11_finish,34.1,0,13.2,0,0,3726.0,rec-2 with eight draws; tree without data paths; power recovery after setup repair; estimate 7.67 mW; kept as the recovered slice
irf_slice_recovered,rec-4,11_finish,5.0,0,12.4,0,0,3728.0,rec-3 with slack given away behind a 30 ps margin; estimate 7.66 mW; dropped
irf_top_axi,axi-1,11_patch,,,,,,,change list of 2^14 patterns (18 ends); stopped: copied cell eco__20968_ exists already in the start
irf_top_axi,axi-2,11_patch,,,,,,,2^20 patterns (20 ends) and prefix axi_; stopped: no leaf of the axi_clk tree found past its root delay cells
irf_top_axi,axi-3,12_eco,33.5,0,-7.0,,0,,walk passes the delay cells; routed; hold step fails on the new flops fed from s_axi_awaddr and s_axi_wdata (-29.0 ps before its one delay cell)
irf_top_axi,axi-4,11_patch,,,,,0,,hold repair of 25 ps with start cells held; 2911 cells added and 5511 nets routed again, since the top's own ends took delay too; dropped
irf_top_axi,axi-5,12_eco,33.5,0,12.0,,0,,hold repair of 25 ps on new nets alone; 362 cells added; 417 nets routed again; hold step adds none; kept
