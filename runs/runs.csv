run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-u1,synthesis,,,,,,32887,66140,synthesis.rst
synth-u2,synthesis,,,,,,36980,95791,synthesis.rst
synth-u3,synthesis,,,,,,42248,132686,synthesis.rst
place-1,placement,-499.7,-340507,-4.1,,,44737,,place-1.rst
place-2,placement,-157.5,-4536,-5.4,,,44360,178699,place-2.rst
place-3,placement,-141.9,-3990,-12.0,,,38652,128262,place-3.rst
place-4a,placement,0.6,0,-5.0,,,37925,113020,place-4.rst
place-4b,placement,-49.1,-1012,-16.3,,,38181,109781,place-4.rst
place-4c,placement,-25.5,-125,-19.5,,,38179,108822,place-4.rst
place-4d,placement,-102.3,-162,-19.3,,,38480,109631,place-4.rst
place-4e,placement,-28.5,-217,-1.0,,,38144,99860,place-4.rst
route-1,detailed routing,-324.2,-156450,-68.7,9964,207,41024,151725,route-1.rst
route-2a,global routing,-251.5,,,63494,,,,route-2.rst
route-2b,detailed routing,-185.3,-71739,-75.5,46,11806,,132878,route-2.rst
route-3,GDS,-70.2,,10.4,6822,41,15933,118857,route-3.rst
signoff-1,sign-off,-108.8,,-268.7,,50,15842,,signoff-1.rst
function-2,RTL checks,,,,,,,,function-2.rst
route-4,GDS,-96.8,,10.1,5848,0,15771,114991,route-4.rst
route-4b,ECO,-63.5,,10.1,,0,,,route-4.rst
signoff-2,sign-off,-75.4,-1792,9.5,,0,15774,,signoff-2.rst
route-5,detailed routing,-55.9,,-9.8,6452,720,,121638,route-5.rst
route-6-base,global routing,9.4,,-4.7,5848,43,,,route-6.rst
route-6,global routing,40.0,,-21.7,2455,,,,route-6.rst
route-6-7a,detailed routing,24.5,,-5.5,2873,0,,,route-6.rst
route-6-7b,detailed routing,29.6,,6.4,5894,87,,,route-6.rst
route-6-8a,global routing,26.3,,9.1,2659,0,,,route-6.rst
route-6-8b,global routing,-25.5,,10.3,2046,0,,,route-6.rst
grid-1a,global routing,-34.9,-307,-24.8,5371,,15919,118214,grid-1.rst
grid-1b,global routing,-82.5,-83,3.8,6083,,16368,121378,grid-1.rst
grid-1c,GDS,-111.5,,10.8,5974,0,16314,121231,grid-1.rst
route-7,GDS,5.9,,10.1,1325,0,15244,109559,route-7.rst
route-8-2,sign-off,-9.3,-79,11.6,2309,0,15244,111939,route-8.rst
route-8-3,GDS,21.8,,10.0,1371,0,,,route-8.rst
route-8-5,GDS,24.3,,9.8,1433,0,,,route-8.rst
route-8-6,GDS,6.2,,10.7,1433,0,,,route-8.rst
signoff-3,sign-off,3.2,,10.3,1433,0,15551,111941,signoff-3.rst
signoff-4,sign-off,3.2,,10.3,1433,0,15551,111941,signoff-4.rst
route-9-1,GDS,5.9,,10.7,1433,0,,,route-9.rst
route-9-2,GDS,6.2,,10.7,1433,0,,,route-9.rst
route-9-4,GDS,5.8,,10.7,1433,0,,,route-9.rst
route-9-5,GDS,19.1,,10.3,2136,0,,,route-9.rst
signoff-5,sign-off,28.5,,11.7,2136,0,14937,106551,signoff-5.rst
route-9-6,GDS,33.4,,10.7,2814,0,,,route-9.rst
signoff-6,sign-off,28.5,,11.7,2136,0,14937,106551,signoff-6.rst
route-10-1,GDS,,,,44,0,,,route-10.rst
route-10-5,GDS,,,,4455,0,,,route-10.rst
signoff-7,sign-off,32.1,,11.8,32,0,15248,106440,signoff-7.rst
signoff-8,sign-off,32.1,,11.8,32,0,15248,106440,signoff-8.rst
route-11-1,global route,31.4,,10.1,27,,,,route-11.rst
route-11-2,global route,40.0,,10.1,28,,,,route-11.rst
route-11-3a,GDS,40.1,,10.7,31,0,,,route-11.rst
route-11-3b,global route,39.4,,4.5,30,,,,route-11.rst
route-11-4,global route,,,,35,,,,route-11.rst
route-11-4b,global route,23.6,,10.1,35,,,,route-11.rst
route-11-4c,global route,,,,33,,,,route-11.rst
route-11-5,GDS,,,,34,0,,,route-11.rst
route-11-6,GDS,28.9,,11.8,34,0,,,route-11.rst
route-11-7,GDS,24.0,,11.7,34,0,14726,96609,route-11.rst
route-11-8,global route,,,,343,,,,route-11.rst
signoff-9,sign-off,24.0,,11.7,34,0,14726,96609,signoff-9.rst
signoff-10,sign-off,24.0,,11.7,34,0,14726,96609,signoff-10.rst
gating-1,global route,31.5,0,10.2,51,,13847,87196,gating-1.rst
gating-1-frozen,global route,15.8,0,10.0,73,,13775,88702,gating-1.rst
readback-1-a,global route,-576.9,-288920,2.5,17,,,,readback-1.rst
readback-1-b,global route,22.0,0,8.9,31,,14331,,readback-1.rst
readback-1-c,global route,21.4,0,5.2,24,,,,readback-1.rst
route-12-3,GDS,22.4,,11.0,,0,,,route-12.rst
route-12-4,GDS,21.0,,11.7,64,0,13780,84494,route-12.rst
route-12-5,GDS,7.5,,10.4,61,0,,,route-12.rst
signoff-11,sign-off,21.0,,10.5,64,0,13683,84494,signoff-11.rst
signoff-12,sign-off,21.0,,10.5,64,0,13683,84494,signoff-12.rst
route-13-1,global route,17.5,,,81,,,,route-13.rst
route-13-2,global route,-6.4,,,43,,,,route-13.rst
route-13-3,global route,-29.4,,,97,,,,route-13.rst
route-13-4,global route,,,,880,,,,route-13.rst
route-13-5,global route,23.3,,,31,,,,route-13.rst
route-13-6,GDS,9.3,,11.3,39,0,,,route-13.rst
route-13-7,global route,19.4,,,55,,,,route-13.rst
route-13-8,GDS,10.3,,10.9,24,0,,,route-13.rst
route-13-9,GDS,-4.8,,12.7,14,0,,,route-13.rst
route-13-10,GDS,28.1,,11.8,28,0,,93154,route-13.rst
route-13-11,GDS,,,,21,1,,,route-13.rst
route-13-12,GDS,25.9,,8.9,61,,,,route-13.rst
route-13-13,detailed routing,23.0,,,57,,,,route-13.rst
route-13-14,placement,,,,,,,,route-13.rst
route-13-15,detailed routing,18.1,,,52,,,,route-13.rst
route-14,GDS,19.8,,11.8,35,0,13498,85276,route-14.rst
signoff-13,sign-off,34.1,,4.0,35,0,13498,85276,signoff-13.rst
signoff-14,sign-off,34.1,,4.0,35,0,13498,85276,signoff-14.rst
signoff-15,sign-off,34.1,,4.0,35,0,13498,85276,signoff-15.rst
route-15-1,GDS,6.5,,11.2,40,0,,95117,route-15.rst
route-15,GDS,4.4,,12.1,25,0,13836,94409,route-15.rst
signoff-16,sign-off,1.7,,11.8,25,0,13836,94404,signoff-16.rst
signoff-17,sign-off,1.7,,11.8,25,0,13836,94409,signoff-17.rst
signoff-18,sign-off,1.7,,11.8,25,0,13836,94409,signoff-18.rst
eco-1,ECO,4.4,,12.1,,0,14080,96279,eco-1.rst
signoff-19,sign-off,2.4,,11.8,25,0,14080,96279,signoff-19.rst
signoff-20,sign-off,2.4,,11.8,25,0,14080,96279,signoff-20.rst
trunk-1,ECO,,,,,0,14080,96279,trunk-1.rst
signoff-21,sign-off,2.4,,11.8,25,0,14080,96279,signoff-21.rst
signoff-22,sign-off,2.4,,11.8,25,0,14080,96279,signoff-22.rst
route-16,GDS,3.8,,10.3,25,0,,94409,route-16.rst
signoff-23,sign-off,1.2,,10.2,25,0,14080,96279,signoff-23.rst
