run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
first-synthesis-lanes2,1200820,inverse_tile,synth,-74.6,-2235.8,,,,14343,4098.2
first-synthesis-lanes4,1200820,inverse_tile,synth,-104.8,-4859.2,,,,22390,5316.0
first-synthesis,1200820,seed_engine,synth,-44.7,-1939.9,,,,10722,3900.0
first-synthesis,1200820,inverse_engine,synth,-17.2,-100.6,,,,5965,967.2
layout-1-mesh-spacing,c088b58,inverse_engine,route,0.0,0.0,5.6,0,28,11577,
layout-1-signoff,47b5237,inverse_tile,final,0.0,0.0,13.1,0,0,25184,5968.1
layout-2-signoff,f8ffea9,inverse_engine,final,0.0,0.0,-4.7,0,0,11175,1570.5
layout-3-signoff,c9f5a7f,inverse_tile,final,0.0,0.0,8.8,0,0,24662,5937.4
layout-3-signoff,c9f5a7f,seed_engine,final,0.0,0.0,6.5,0,0,12264,4287.4
layout-3-signoff,c9f5a7f,inverse_engine,final,0.0,0.0,16.4,0,0,11450,1591.3
layout-4-signoff,f3c6d7d,inverse_engine,final,0.0,0.0,16.0,0,0,11316,1581.2
layout-5-signoff,ffdd1d0,inverse_tile,final,0.0,0.0,8.9,0,0,24719,5942.4
layout-5-signoff,ffdd1d0,seed_engine,final,0.0,0.0,6.5,0,0,12369,4297.9
layout-5-signoff,ffdd1d0,inverse_engine,final,0.0,0.0,18.0,0,0,13479,1736.9
layout-6-signoff,8b318e9,inverse_engine,final,0.0,0.0,7.5,0,0,12579,1670.5
layout-7-signoff,455b568,inverse_tile,final,0.0,0.0,6.4,0,0,24722,5943.0
layout-7-signoff,455b568,seed_engine,final,0.0,0.0,4.6,0,0,12498,4310.0
layout-7-signoff,455b568,inverse_engine,final,0.0,0.0,8.8,0,0,11405,1586.1
signoff-whole,a024469,inverse_tile,final,0.0,0.0,6.4,0,0,24722,5943.0
signoff-whole,a024469,seed_engine,final,0.0,0.0,4.6,0,0,12498,4310.0
signoff-whole,a024469,inverse_engine,final,0.0,0.0,8.8,0,0,11405,1586.1
top-buffering,60d7278,inverse_engine,final,0.0,0.0,3.8,0,0,8771,1376.8
top-spine-stages,656ee94,inverse_engine,final,0.0,0.0,5.0,0,0,7918,1312.0
top-ir-grid,83d0b6b,inverse_engine,final,0.0,0.0,4.8,0,0,8258,1347.9
closure-signoff,83d0b6b,inverse_tile,final,0.0,0.0,6.9,0,0,25026,3810.3
closure-signoff,83d0b6b,seed_engine,final,0.0,0.0,10.4,0,0,12959,1854.8
closure-signoff,fb206ab,inverse_engine,final,0.0,0.0,9.2,0,0,8309,1350.0
edge-limit-from-placement,none,inverse_engine,final,0.0,0.0,5.5,,,10540,
edge-limit-from-cts,none,inverse_engine,final,0.0,0.0,6.7,,,9279,
edge-limit-from-route,none,inverse_engine,final,0.0,0.0,6.0,,,9413,
edge-limit-in-eco,ee520fa,inverse_engine,final,0.0,0.0,8.3,0,0,8841,1404.3
release-1.1,0c8a893,inverse_tile,final,0.0,0.0,6.0,0,0,25465,3854.3
release-1.1,0c8a893,seed_engine,final,0.0,0.0,9.4,0,0,13113,1872.6
release-1.1,0c8a893,inverse_engine,final,0.0,0.0,7.8,0,0,8841,1404.3
release-1.2,5f06009,inverse_tile,final,0.0,0.0,6.0,0,0,25465,3854.3
release-1.2,5f06009,seed_engine,final,0.0,0.0,9.4,0,0,13113,1872.6
release-1.2,5f06009,inverse_engine,final,0.0,0.0,7.8,0,0,8841,1404.3
release-1.2,5f06009,inverse_engine_eco,eco,0.0,0.0,4.1,0,0,8841,1404.3
release-1.3,0ff90dc,inverse_tile,final,0.0,0.0,8.7,0,0,25412,3855.1
release-1.3,0ff90dc,seed_engine,final,0.0,0.0,10.6,0,0,13207,1880.5
release-1.3,0ff90dc,inverse_engine,final,0.0,0.0,5.8,0,0,9246,1423.4
release-1.3-at-813.8,0ff90dc,inverse_tile,final,-64.6,-10690.0,8.7,0,0,25412,3855.1
release-1.3-at-813.8,0ff90dc,seed_engine,final,-53.2,-2863.0,10.6,0,0,13207,1880.5
release-1.3-at-813.8,0ff90dc,inverse_engine,final,0.0,0.0,5.8,0,0,9246,1423.4
synthesis-813.8,aff2305,inverse_tile,synth,-56.7,-5205.8,,,,23096,5395.8
synthesis-813.8,aff2305,seed_engine,synth,-62.1,-2316.3,,,,10907,3924.0
synthesis-813.8,aff2305,inverse_engine,synth,-39.7,-970.5,,,,5908,963.9
release-1.4,a76ddba,inverse_tile,final,0.0,0.0,7.7,0,0,26391,3966.5
release-1.4,a76ddba,seed_engine,final,0.0,0.0,8.9,0,0,13196,1888.2
release-1.4,a76ddba,inverse_engine,final,0.0,0.0,8.5,0,0,9473,1448.1
release-1.5,fd13c24,inverse_tile,final,0.0,0.0,8.3,0,0,27779,4104.4
release-1.5,fd13c24,seed_engine,final,0.0,0.0,8.7,0,0,14073,1962.7
release-1.5,fd13c24,inverse_engine,final,0.0,0.0,6.8,0,0,9115,1415.7
reset-timing-layout-1,none,inverse_engine,final,0.0,0.0,5.4,0,0,9284,
reset-timing-layout-2,none,inverse_engine,final,0.0,0.0,5.1,0,0,9351,
release-1.6,793fb3b,inverse_tile,final,0.0,0.0,8.3,0,0,27779,4104.4
release-1.6,793fb3b,seed_engine,final,0.0,0.0,8.7,0,0,14073,1962.7
release-1.6,793fb3b,inverse_engine,final,0.0,0.0,6.4,0,0,9419,1443.7
