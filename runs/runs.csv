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
