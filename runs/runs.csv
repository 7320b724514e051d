run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
top_place_1,37bde7b,top,place,103.1,0.0,-7.5,,,4419.3,25021,early partition views 69.12 x 178.2 um from the partition's placed database; pin plan written for that size (648 x 213 um); flow mode
top_cts_1,37bde7b,top,cts,-132.7,-423.7,10.0,,,4692.2,32110,taps drive partition pins and spine alike; partition insertion delay of 330 ps not balanced
top_cts_2,6a01213,top,cts,41.4,0.0,8.9,,,4854.1,32934,seven-stage delay chain between each tap and its spine stands for the partition insertion delay
top_route_1,6a01213,top,global route,,,,248 nets on 224 tracks,,,,committed pin plan: west pins up to 93 um beside partition 0 in a 3.3 um strip; stopped
top_route_2,6a01213,top,global route,,,,418 nets on 476 tracks,,,,west pins packed into the spine band; cells in the 6.6 um channels; stopped
top_final_1,4d99901,top,final,94.4,0.0,-5.5,0,0,4940.9,34448,rows only in the spine band; partition views of the partition flow; hold repair stopped at its 20% buffer cap
top_final_2,dd26274,top,final,125.8,0.0,8.3,0,0,5155.2,39633,hold buffer cap 60%; flat func slow +47.0 setup +15.3 hold; branch nets without trees (140 ps clock slew)
top_final_3,29aa0b2,top,final,74.9,0.0,8.7,0,0,5249.7,40835,branch nets get trees (register clock slew 36 ps at slow); flat: func slow +47.0/+17.9 fast +435.3/+5.6 shift slow +779.8/+17.9 fast +873.2/+5.6 (setup/hold ps)
top_final_4,ace9d9e,top,final,51.2,0.0,8.8,0,0,5108.7,39081,M7 straps at 5.44 um pitch; static drop of the top's own cells 1.10% VDD 1.11% VSS (fast corner; partition current not included); flat timing unchanged (worst paths inside the partitions)
top_final_5,915c1bc,top,final,92.4,0.0,4.4,0,0,4842.4,34904,chains take one clock gate's flops after another; hold buffers 11200 (from 17100); flat timing unchanged
