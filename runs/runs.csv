run,commit,lanes,stage,wns_core_clk_ns,wns_obs_clk_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
r00-bringup,uncommitted,stand-in,placement,1.051,6.746,0.000,,,,,flow_bringup.rst
r01-lanes,uncommitted,3 4 5,synthesis,-0.15,,,,,,1851688,lanes.rst
r02-place,uncommitted,4,placement,1.041,6.532,0.000,0.303,0.098,,2052932,place_lanes4.rst
r03-place-stale,uncommitted,4,placement,1.660,6.102,0.000,0.311,0.100,,2046558,place_lanes4.rst
r04-grt,uncommitted,3,global route,-0.760,6.919,-0.760,0.349,390,,1963061,grt_lanes3.rst
r05-grt,uncommitted,3,global route,-0.204,6.509,-0.204,0.277,170,,1967159,grt_lanes3.rst
r06-grt,uncommitted,3,global route,-0.538,7.228,-0.538,0.382,134,,1968620,grt_lanes3.rst
