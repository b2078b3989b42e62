run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
first-synthesis-lanes2,1200820,inverse_tile,synth,-74.6,-2235.8,,,,14343,4098.2
first-synthesis-lanes4,1200820,inverse_tile,synth,-104.8,-4859.2,,,,22390,5316.0
first-synthesis,1200820,seed_engine,synth,-44.7,-1939.9,,,,10722,3900.0
first-synthesis,1200820,inverse_engine,synth,-17.2,-100.6,,,,5965,967.2
