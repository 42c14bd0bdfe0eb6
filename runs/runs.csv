run,level,rtl,flow,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
01,fdlm_part,1c6c701,39a0159,synthesis,,,,,,780000,01-lanes.rst
02,fdlm_part,1c6c701,39a0159,placement,-3.142,-2885.129,-0.409,14.91% of tiles (global placement),not run,776000,02-part-place.rst
03,fdlm,1c6c701,39a0159,placement,-1.067 (0.390 with scan_en held),-250.631,0.228,not recorded,not run,not recorded,03-top-place.rst
04,fdlm_part,69acd95,e8a4507,placement,-2.553,-494.277,-0.019,congestion not resolved (GPL-0089),not run,873273,04-part-place.rst
05,fdlm,69acd95,e8a4507,placement,-1.200 (0.497 with scan_en held),-49.689,0.228,2.24% of tiles (global placement),not run,207114,05-top-place.rst
06,fdlm_part,1a9d4e1,7d64d68,placement,-2.453,-187.987,0.119,15.64% of tiles (global placement),not run,883125,06-part-place.rst
07,fdlm,1a9d4e1,7d64d68,placement,-0.831 (1.125 with scan_en held),-52.426,0.228,1.73% of tiles (global placement),not run,206820,07-top-place.rst
08,fdlm_part,1a9d4e1,28e84a2,detailed routing (stopped),-1.561 (after the tree),-179.5,0.050,0 (global route),"28,278 (second pass, stopped)",not recorded,08-part-route-trial.rst
09,fdlm_part,00d1bb9,28e84a2,placement,-0.400,-35.37,0.052,not recorded,not run,not recorded,09-part-place.rst
10,fdlm_part,00d1bb9,e941806,final (GDS),-2.03 (extracted; -0.624 at global route),-79.99,0.01 (fast),0 (global route),0 (router); 58 antenna ratios,"1,051,742",10-part-route.rst
11,fdlm,00d1bb9,e2047df,detailed routing (stopped),+0.474 (global route),0.0,0.051,0 (global route),"12,300 (first pass, stopped)","257,770",11-top-route.rst
12,fdlm,00d1bb9,4afca94,final (GDS),-1.238 (sign-off),-1.373,-0.116 (slow),0 (global route),"0 (router); sign-off DRC killed for memory","256,471",12-top-final.rst
13,fdlm_part,d32d073,8f2991a,final (GDS),-1.412 (sign-off),-52.63,-0.013 (fast),0 (global route),"0 (router); sign-off: density on Metal2, Metal3 and TopMetal2; 1 LVS short","1,072,713",13-part-final.rst
14,fdlm,d32d073,8d29323,detailed routing (partition's clock-tree views),+0.125 (global route),0.0,+0.150 (global route),0 (global route),0 (router); 4 antenna nets,not recorded,14-top-cts-views.rst
15,fdlm,d32d073,8d29323,final (GDS),-0.114 (sign-off),-0.142,met (sign-off),0 (global route),"0 (router); sign-off DRC left out",not recorded,15-top-final.rst
16,fdlm_part,d32d073,5e05bc5,final (GDS),-1.166 (sign-off),-24.51,+0.049 (sign-off),0 (global route),"0 (router); sign-off: 1,063 TV1.a and fill-grid markers",1072330,16-part-final.rst
17,fdlm,d32d073,5e05bc5,final (GDS; partition's clock-tree views),-0.005 (sign-off),-0.005,-0.169 (sign-off),0 (global route),"0 (router); sign-off DRC left out",282685,17-top-final.rst
18,fdlm_part,d32d073,7afdfcd,final (GDS),-0.563 (sign-off),-62.54,+0.076 (sign-off),0 (global route),"0 (router); sign-off: 49 M2Fil.a1 and 46 M3Fil.a1",1088500,18-part-final.rst
19,fdlm,d32d073,76c3e56,final (GDS; repaired on run 18's final views),+0.041 (sign-off),0.0,+0.132 (sign-off),0 (global route),"0 (router); sign-off DRC left out",320180,19-top-final.rst
20,fdlm_part,d32d073,4ecc97c,final (GDS),+0.108 (sign-off),0.0,+0.075 (sign-off),0 (global route),"0 (router); sign-off: TM2.c",1084411,20-part-final.rst
21,fdlm,d32d073,4ecc97c,final (GDS; repaired on run 20's final views),-0.060 (sign-off),-0.117,+0.142 (sign-off),0 (global route),"0 (router); sign-off DRC not run",317925,21-top-final.rst
22,fdlm_part,d32d073,0f7f547,final (GDS; release run),+0.062 (sign-off),0.0,+0.053 (sign-off),0 (global route),"0 (router); sign-off DRC clean, extra rules included",1084723,22-release.rst
22,fdlm,d32d073,0f7f547,final (GDS; repaired on run 22's final views),+0.026 (sign-off),0.0,+0.104 (sign-off),0 (global route),"0 (router); sign-off: 14,336 off-grid pin markers inside the kit's memories",314617,22-release.rst
23,fdlm,d32d073,0d1a014,"final (GDS; rebuilt from the clock tree on run 22's partition, tree balanced to its port registers)",+0.171 (sign-off),0.0,+0.111 (sign-off),0 (global route),"0 (router); sign-off DRC clean, partitions as black boxes, extra rules left out",312942,23-top-tree.rst
24,fdlm_part,d32d073,6ef22c8,"final (GDS; release 1.0.1, clean build, restarted once at the repair)",+0.068 (sign-off),0.0,+0.051 (sign-off),0 (global route),"0 (router); sign-off DRC clean, extra rules included",1084717,24-release-1.0.1.rst
24,fdlm,d32d073,6ef22c8,"final (GDS; release 1.0.1, clean build)",+0.170 (sign-off),0.0,+0.111 (sign-off),0 (global route),"0 (router); sign-off DRC clean, partitions as black boxes, extra rules in a separate run",312959,24-release-1.0.1.rst
25,fdlm_part,d32d073,20b7f04,"final (GDS; release 1.0.2, clean build, partition as release 1.0.1)",+0.068 (sign-off),0.0,+0.051 (sign-off),0 (global route),"0 (router); sign-off DRC clean, extra rules included",1084717,25-release-1.0.2.rst
25,fdlm_eco,d32d073,20b7f04,"final (GDS; metal-only ECO on release 1.0.1's top)",+0.170 (sign-off),0.0,+0.111 (sign-off),0 (global route),"0 (router); sign-off DRC clean with main and extra rules, partitions as black boxes",312959,25-release-1.0.2.rst
26,fdlm_part,d32d073,ede9e64,"final (GDS; release 1.0.3, stages reused from run 25's build, sign-off rerun)",+0.068 (sign-off),0.0,+0.051 (sign-off),0 (global route),"0 (router); sign-off DRC clean, extra rules included",1084717,26-release-1.0.3.rst
26,fdlm_eco,d32d073,ede9e64,"final (GDS; release 1.0.2's ECO rerun, same database)",+0.170 (sign-off),0.0,+0.111 (sign-off),0 (global route),"0 (router); sign-off DRC clean; extra rules print 6 M3.d in the black-box view; kit's full deck on the merged GDS: markers only inside memories",312959,26-release-1.0.3.rst
28,fdlm_part,d32d073,257ba16,"final (GDS; release 1.1 candidate, clean build)",+0.094 (sign-off),0.0,+0.048 (sign-off),0 (global route),"0 (router); sign-off DRC clean, extra rules included",1004450,28-release-1.1.rst
28,fdlm,d32d073,257ba16,"final (GDS; no ECO; flat timing -0.069 ns)",+0.180 (sign-off),0.0,+0.129 (sign-off),0 (global route),"0 (router); sign-off DRC clean with main and extra rules; extra rules print 16 M3.d in the black-box view",294132,28-release-1.1.rst
29,fdlm_part,d32d073,990f56b,"final (GDS; release 1.1, clean build)",+0.064 (sign-off),0.0,+0.055 (sign-off),0 (global route),"0 (router); sign-off DRC clean, extra rules included",1004426,29-release-1.1.rst
29,fdlm,d32d073,990f56b,"final (GDS; no ECO; flat timing +0.040 ns)",+0.349 (sign-off),0.0,+0.141 (sign-off),0 (global route),"0 (router); sign-off DRC clean with main and extra rules, M3.d 0",294301,29-release-1.1.rst
30,fdlm_part,d32d073,5237935,clock tree (spares 568 = 1.02%; chains by clock leaf),+0.037 (flow),,+0.081 (flow),,not run,,30-tree-boundary.rst
30,fdlm,d32d073,5237935,placement (spares 107 = 1.27% of 8434 at placement; ties 2308 -> 395),,,,,not run,,30-tree-boundary.rst
30,fdlm_part,d32d073,5237935,global route (u_regs.count_q up to 3.093 ns against a mean of 2.462: port skew expected to fail),-0.505 (flow),-20.7,,0 (global route),not run,,30-tree-boundary.rst
31,fdlm_part,d32d073,d478344,global route of run 30 placement with clock balance (68 buffers; clock spread -0.306/+0.247 ns; hold buffers 20),-0.404 (flow),-9.3,,0 (global route),not run,,31-clock-balance.rst
31,fdlm_part,d32d073,1a70eb8,sign-off (SIGNOFF FAIL: slack; port skew 0.273 ns),-0.071 (sign-off),-0.212,+0.052 (sign-off),0 (global route),0 (router),994460,31-clock-balance.rst
31,fdlm,d32d073,1a70eb8,repair after routing (stopped in its routing; setup +0.324 ns in the flow),,,,0 (global route),0 (router before the repair),,31-clock-balance.rst
31,fdlm_part,d32d073,13b3496 (repair),sign-off timing of the partition's repair rerun with buffering,+0.026 (sign-off),0,+0.051 (sign-off),,0 (router),,31-clock-balance.rst
31,fdlm_part,d32d073,13b3496 (repair),sign-off of the repair rerun (SIGNOFF PASS; port skew 0.273 ns),+0.026 (sign-off),0,+0.051 (sign-off),,0 (router),994484,31-clock-balance.rst
32,fdlm_part,166ff5c,166ff5c,clock tree (stopped; placement -0.912 ns on the beat's path into lane 0),-4.758 (tree stage before repair),-359.0,,,,,32-release-1.2.rst
32,fdlm_part,d3a9003,d3a9003,placement,+0.242,0,+0.154,,,,32-release-1.2.rst
32,fdlm_part,d3a9003,d3a9003,global route,-0.519,-9.3,,0,,,32-release-1.2.rst
32,fdlm_part,d3a9003,d3a9003,detailed route (extracted),-0.059,-0.059,+0.052,,0 (router),,32-release-1.2.rst
32,fdlm_part,d3a9003,8c825eb,repair after routing (stopped: DPL-0036 in the first antenna round),,,,,0 (router before the antenna round),,32-release-1.2.rst
33,fdlm_part,d3a9003,a2d3e2f,repair after routing on a copy of run 32's routed partition (antenna round passes),+0.120,0,+0.082,,0 (router),,33-release-1.2.rst
33,fdlm_part,d3a9003,28c6a2b,repair after routing on the copy (sign-off: electrical passes; hold and port skew 0.664 ns fail),+0.090,0,-0.042,,0 (router),,33-release-1.2.rst
33,fdlm_part,32da4cb,0d0ca8a,clock tree (rel38; repair on the flow's estimate),-2.692 (tree stage),-66.0,,,,,33-release-1.2.rst
33,fdlm_part,32da4cb,0d0ca8a,global route (rel38),-0.488,-8.9,,0,,,33-release-1.2.rst
33,fdlm_part,32da4cb,0d0ca8a,detailed route (rel38; extracted),-0.051,-0.111,-0.069,,0 (router),,33-release-1.2.rst
33,fdlm_part,32da4cb,9cfc264,repair after routing (rel38; extracted),-0.569,-3.122,-0.525,,0 (router),,33-release-1.2.rst
33,fdlm_part,32da4cb,ea59ce6,repair after routing on a copy of rel38's routed partition (exp38; extracted),-0.101,-0.196,-0.031,,0 (router),,33-release-1.2.rst
33,fdlm_part,32da4cb,ea59ce6,second repair round on exp38's result (extracted),-0.085,-0.095,+0.080,,0 (router),,33-release-1.2.rst
34,fdlm_part,bdedcfa,1ff0c6d,clock tree (rel40; estimate on the balance's global routes),-1.489,-45.6,+0.080,,,,34-release-1.2.rst
34,fdlm_part,bdedcfa,1ff0c6d,global route (rel40),-0.266,-13.2,+0.081,0,,,34-release-1.2.rst
34,fdlm_part,32da4cb,1629ec9,repair after routing on rel38's routed partition (exp41; sign-off slack),-0.105,-0.166,-0.006,,0 (router),,34-release-1.2.rst
34,fdlm_part,32da4cb,7f5c488,repair after routing on rel38's routed partition (exp42; sign-off slack),-0.014,-0.014,-0.005,,0 (router),,34-release-1.2.rst
34,fdlm_part,bdedcfa,1ff0c6d,detailed route (rel40; extracted),-0.369,-0.394,-0.125,,0 (router),,34-release-1.2.rst
34,fdlm_part,bdedcfa,7f5c488,repair after routing (rel40; extracted),+0.117,0.000,+0.050,,0 (router),,34-release-1.2.rst
35,fdlm_part,bdedcfa,7f5c488,repair after routing (rel41; extracted; same database as rel40's),+0.117,0.000,+0.050,,0 (router),,35-release-1.2.rst
35,fdlm_part,bdedcfa,7f5c488,sign-off (rel40; no --record),+0.118,0.000,+0.031,,0,1032292,35-release-1.2.rst
35,fdlm,bdedcfa,7f5c488,detailed route (rel40; extracted),-0.306,-0.306,+0.069,,,,35-release-1.2.rst
35,fdlm,bdedcfa,7f5c488,repair and refill (rel40; extracted),+0.255,0.000,+0.116,,0 (router),,35-release-1.2.rst
35,fdlm,bdedcfa,7f5c488,sign-off (rel40; no --record),+0.269,0.000,+0.116,,0,294209,35-release-1.2.rst
35,fdlm,bdedcfa,7f5c488,flat timing across both levels (rel40; functional mode),+0.166,0.000,+0.062,,,,35-release-1.2.rst
35,fdlm_part,bdedcfa,7f5c488,"sign-off (rel41; release 1.2, clean build; --record)",+0.118,0.000,+0.031,,"0; sign-off DRC clean, extra rules included",1032292,35-release-1.2.rst
35,fdlm,bdedcfa,7f5c488,"sign-off (rel41; release 1.2, clean build resumed once; --record; no ECO)",+0.269,0.000,+0.116,,"0; sign-off DRC clean with main and extra rules; kit's full deck on the merged GDS, M3.d 0",294209,35-release-1.2.rst
35,fdlm,bdedcfa,7f5c488,"flat timing across both levels (rel41; functional mode)",+0.166,0.000,+0.062,,,,35-release-1.2.rst
36,fdlm_part,067d04b,067d04b,"placement (rel42; ideal clocks, placement parasitics)",-0.184,-1.32,,,,914739,36-release-1.3.rst
36,fdlm_part,067d04b,067d04b,"clock tree (rel42; repair on the flow's estimate)",-3.722 (tree stage),-192.9,,,,,36-release-1.3.rst
36,fdlm_part,067d04b,067d04b,"global route (rel42; stopped in detailed routing)",-1.144,-30.2,+0.050,0,,,36-release-1.3.rst
36,fdlm_part,067d04b,ad27a4d,"placement (rel43; ideal clocks, placement parasitics)",-0.330,-1.07,,,,914739,36-release-1.3.rst
36,fdlm_part,067d04b,ad27a4d,"clock tree (rel43; repair on the flow's estimate; stopped in its hold repair)",-5.273 (tree stage),-215.0,,,,,36-release-1.3.rst
36,fdlm_part,067d04b,19e9d24,"placement (rel44; ideal clocks, placement parasitics)",-0.25,,,,,914739,36-release-1.3.rst
36,fdlm_part,067d04b,19e9d24,"clock tree (rel44; repair on the flow's estimate)",-4.714 (tree stage),-384.3,-0.091,,,,36-release-1.3.rst
36,fdlm_part,067d04b,19e9d24,"global route (rel44; failed, GRT-0116)",,,,410,,,36-release-1.3.rst
36,fdlm_part,067d04b,4116735,"placement (rel45; ideal clocks, placement parasitics; -2.32 after a global route of the placement)",-0.21,,,0,,914739,36-release-1.3.rst
36,fdlm_part,067d04b,ad27a4d,"clock tree (rel43 resumed; repair on the flow's estimate; the same figures as its first start)",-5.273 (tree stage),-215.0,,,,,36-release-1.3.rst
36,fdlm_part,067d04b,4116735,"clock tree (rel45; repair on the flow's estimate)",-3.946 (tree stage),-213.6,,,,,36-release-1.3.rst
36,fdlm_part,067d04b,4116735,"global route (rel45; failed, GRT-0116)",,,,610,,,36-release-1.3.rst
37,fdlm_part,067d04b,9fd0f8a,"clock tree (rel47; no balance, repair on placement parasitics)",-0.053 (tree stage),-4.7,,,,,37-balance-target.rst
37,fdlm_part,067d04b,9fd0f8a,"global route (rel47; failed, GRT-0116)",,,,628,,,37-balance-target.rst
37,fdlm_part,067d04b,a41f961,"global route (rel47 moved to a41f961, adjustments 0.2 and 0.15; failed, GRT-0116)",,,,5,,,37-balance-target.rst
37,fdlm_part,067d04b,a59e648,"global route (rel47 moved to a59e648, 0.1 on Metal3; failed, GRT-0116)",,,,1,,,37-balance-target.rst
37,fdlm_part,067d04b,7cc321d,"clock tree (rel46; balance at the 0.9 quantile, 77 buffers; repair on the global-route estimate)",-1.805 (tree stage),-66.3,,,,,37-balance-target.rst
37,fdlm_part,067d04b,7cc321d,"global route (rel46; failed, GRT-0116)",,,,5,,,37-balance-target.rst
37,fdlm_part,067d04b,07209e4,"global route (rel47 at 07209e4, no balance; repair on the global-route estimate; stopped in detailed routing)",-0.665,-26.6,-0.295,0,,,37-balance-target.rst
37,fdlm_part,067d04b,fa44c41,"clock tree (rel46 at fa44c41; balance 63 buffers; repair on the global-route estimate)",-1.306 (tree stage),-54.9,,,,,37-balance-target.rst
37,fdlm_part,067d04b,fa44c41,"global route (rel46; repair on the global-route estimate)",-0.610,-16.3,0.080,0,,,37-balance-target.rst
37,fdlm_part,067d04b,fa44c41,"detailed route (rel46; stopped by the end of the working session in its 3rd iteration, 9,029 violations at 80% of it)",,,,0,"30,207 after the 2nd iteration",,37-balance-target.rst
