run,stage,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,slvt_pct,minutes,peak_gb,record
synth-1,synthesis,123831,15074.6,53.6,,,,,,21.3,10.5,1.0,floorplan.rst
place-0,global placement (stopped in repair_design),,,,,,,,,,40,1.8,place_1.rst
place-1,detailed placement,129778,16637,57.8,-0.287,-66.85,-0.011,1.056 (RUDY),,15.1,44,2.5,place_1.rst
place-td0,placement resizing,,,,-0.796,-166.03,,,,,,,placement.rst
place-fix,detailed placement,116654,15779,55.5,-0.006,-0.03,,,,18.2,61,2.4,placement.rst
place-2,detailed placement with setup repair,130042,16661,57.8,-0.182,-48.77,-0.011,1.057 (RUDY),,16.4,64,2.6,place_2.rst
place-3,detailed placement with setup repair,116566,15771,55.5,-0.003,-0.010,-0.011,1.055 (RUDY),,18.2,43,2.5,place_3.rst
cts-0,clock tree with repair (earlier reset netlist),,,,,,,,,,18,2.8,cts_1.rst
cts-1,clock tree with repair and port-register move,,,,-0.0001,-0.0001,-0.0007,,,,28,2.7,cts_1.rst
route-1,routed and extracted (flow's own timing),132065,17245,59.8,-0.0129,-0.0129,0.0038,0,0,15.6,283,41.4,route_1.rst
eco-1,ECO on route-1 with new cells (stopped: out of memory in detailed route),,,,,,,,,,50,45,eco_1.rst
eco-2,threshold-swap ECO on route-1 in one session (stopped: swapped nets lost their wires),,,,,,,,,,9,,eco_1.rst
eco-3,threshold-swap ECO on route-1 (flow's own timing on route-1's extraction),132065,,,0.0061,0,0.0038,,,,35,4.6,eco_1.rst
route-2,routed; threshold-swap ECO; sign-off (timing from sign-off),132845,17358,,0.0173,0,0.0097,0,0,15.2,377,39.5,route_2.rst
lanes-2,synthesis at two lanes (RTL copy with LANES = 2),92218,11475.0,44.1,,,,,,19.7,8.1,0.9,lanes.rst
lanes-3,synthesis at three lanes (RTL copy with LANES = 3),109087,13520.3,49.5,,,,,,20.8,9.5,0.9,lanes.rst
cts-2,clock tree with leaf balancing and scan reorder on route-2's placement (run route-3),,,,,,,,,,16.6,2.8,cts_2.rst
cts-3,tree stage only: gate-level step and 32 ps delay stages on route-2's placement (not adopted),,,,,,,,,,,,cts_2.rst
route-3,routed on route-2's placement with the balanced tree and reordered chains; ECO; sign-off (timing from sign-off),127415,16975,,0.0120,0,0.0023,0,0,15.9,,39.6,route_3.rst
cts-4,tree stage only: gated subtrees fed earlier after the leaf steps on the release placement (not adopted),,,,,,,,,,22.2,2.8,cts_4.rst
release-1,make signoff from a clean checkout with the global-route margins of 30/25% and the ECO hold step; sign-off PASS; own clock report 32.4 ps against 30 (timing from sign-off),127858,17079.1,,0.0110,0,0.0040,0,0,15.8,368.5,41.7,release_1.rst
release-2,make signoff from a clean checkout alone on the machine with the ECO clock step; sign-off PASS; every own check passed; port registers 23.3 ps (timing from sign-off),127858,17079.1,,0.0114,0,0.0040,0,0,15.8,191.1,41.4,release_2.rst
place-5,placement by region: first table; timing-driven with the placer's buffers kept (detailed placement),144094,,,-0.3317,-11.076,,,,,29.3,,place_5.rst
place-6,placement by region: first table; timing-driven with none of the placer's buffers kept (detailed placement),126056,,,-0.1456,-13.416,,,,,,,place_5.rst
place-7,placement by region: banks at the top of the slices and the request unit with the gather; untimed global placement (detailed placement),125302,,,-0.3900,-41.203,,,,,,,place_5.rst
place-8,placement by region as place-7 with the gather's region widened; timing-driven with no buffers kept (detailed placement),125469,,,-0.1639,-26.743,,,,,22.0,,place_5.rst
place-9,placement by region on the final table (request at the west edge; macros members of their regions); timing-driven with no buffers kept (detailed placement),125912,,,-0.1123,-21.023,0.0001,,,,21.5,,place_5.rst
route-4,tree stage and global routing of place-9 from a clean checkout of e056e68; detailed routing failed at bank 3 (DRT-0255),132314,,,-0.0706,-0.140,-0.0004,0,,,,,route_4.rst
t1,tree stage alone on place-9: late-leaf branches from tree buffers only (clock report: mean 373.4 ps; skew 69.5 ps at SS),,,,,,,,,,21.9,2.7,cts_5.rst
t2,tree stage alone on place-9: t1 and leaf buffers sized to their load (mean 375.3 ps; skew 65.3 ps at SS; 873 hold buffers),,,,,,,,,,25.2,2.7,cts_5.rst
recover-1,power recovery by threshold on release-2's ECO database (trial stage; sign-off power 34.204 mW outside the macros against 34.678),,,,0.0171,,0.0040,,,4.1,63,3.4,recover_1.rst
release-3,make signoff from a clean checkout of 723cc0c; stopped in detailed routing (DRT-0255 at bank pins off the M4 tracks),,,,0.0008,,-0.0015,0,,,110.9,31.1,release_3.rst
release-3 trial,release-3's global-routed database with the banks and the upper Gram store moved onto the M4 tracks and routed globally again; detailed routing clean (828814 um) and final report stopped (PSM-0069: moved macros unpowered),,,,,,,0,0,,54.4,43.1,release_3.rst
p10,floorplan to global route of 6e26f04 (Gram store origin up to the x grid) from release-3's netlist: reciprocal unit 93.0% inside its region after placement and 92.6% after global routing; figures of the global-route stage,,,,-0.0273,,-0.0006,0,,,63.2,4.3,release_3.rst
release-4,make signoff from a clean checkout of 2558a1e; SIGNOFF FAIL (setup -6.3 ps at SS on 1 endpoint; hold -4.2 ps at FF on 15 stream input paths; 3 slew misses in the response queue),126516,17613,,-0.0063,-0.0063,-0.0042,0,0,18.2,170.0,42.8,release_4.rst
pc-1,trial on the tree-stage database of a rerun of fd508b3 (release-4's stages): port window on the global routes -42.0 to +9.4 ps at SS; the port-register step put 83 delay buffers ahead of 451 port registers (-16.1 to +28.7 ps); the input hold step buffered 7 endpoints,,,,,,,,,,,,port_clock_1.rst
release-5,make signoff from a clean checkout of c75bcbe; stopped in the global-route stage (EST-0104 in the hold repair after the port-register step; buffers made in the database),,,,,,,,,,72.0,,port_clock_1.rst
pc-2,trial on release-5's tree-stage database: the port-register step by insert_buffer at 30 ps a stage put 29 buffers ahead of 272 port registers; window -15.0 to +24.3 ps at SS on the global routes; 39 hold buffers; 4 input hold endpoints buffered,,,,,,,,,,,,port_clock_1.rst
release-6a,make signoff from a clean checkout of 59b0110; stopped in the global-route stage (EST-0104 in the input hold step after the slew step's swaps in the database); port window on the global routes -12.6 to +15.2 ps at SS after 28 delay buffers; setup -5.3 ps after two passes,,,,,,,,,,197,4.3,release_6.rst
release-6b,continuation of release-6 from b4d264f at the global-route stage; stage ran through (setup -5.3 ps and hold +0.5 ps on the global routes; port window -12.6 to +15.2 ps at SS; 1 slew miss); stopped in the second iteration of detailed routing (38490 violations after the first) because it could not end in the session,,,,-0.0053,,0.0005,0,,,174,38.4,release_6.rst
sp-1,trial on release-6's global-route database: a fresh global route read -81.1 ps of setup (stage -5.3 ps); whether it routed as the stage does was not established,,,,-0.0811,,-0.0046,,,,13,,release_6.rst
release-6c,continuation of release-6 from b4d264f at detailed routing in the same checkout; routed clean (824061 um); ECO setup -71.6 to -6.6 ps; SIGNOFF FAIL on setup (rsp_ready into the response queue; 14 endpoints) and one slew pin (param_sync.set_lambda[21]); hold and own checks pass; port window -13.5 to +24.3 ps,126765,17635,,-0.0072,-0.0703,0.0033,0,0,17.9,252,42.9,release_6.rst
eco-4,trial of the ECO capture-clock step (flow/eco_skew.tcl) on release-6 routed database: 5 leaf buffers to a slower flavor; sign-off setup -7.2 to -6.0 ps (14 to 8 endpoints; total -70.3 to -33.3 ps); hold passes; the slew pin unchanged,,,,-0.0060,-0.0333,,0,,,,,eco_4.rst
lane-bench,bench at 4/3/2 lanes,,,,,,,,,,,,lane_bench.rst
rel-7,release run of 574d7f6 stopped after the global-route stage (116 min on the new machine): GRT setup -3.5 ps (set_lambda loop across the die) and one slew pin (param_sync.set_lambda[3] 341 ps); port window -14.1/+33.8 ps on global routes,,,,-0.0035,,0.0000,0,,,116,4.1,rel_7.rst
rel-8,release run of 8f4b1f4 stopped in its tree stage when d6dafb6 superseded it,,,,,,,,,,55,,rel_7.rst
rel-9,make signoff of 0322d75 from an empty build folder in 3 h 20 min (route 56.9 min; 39.1 GB in detailed routing); SIGNOFF FAIL on slack only: setup -11.7 ps (series lanes_owned into working bank 2 write mask; 36 endpoints) and hold -0.7 ps (one scan link); electrical passes; own checks pass except region share of reciprocal_unit (89.0%),124710,17541,,-0.0117,-0.1427,-0.0007,0,0,18.5,200,41.0,rel_9.rst
rel-10,make signoff of 3d1d42e (RTL 6d70731) from an empty build folder in 4 h 45 min (global route 99.5 min with a 30 ps margin; route 82.0 min; 40.9 GB); SIGNOFF FAIL on slack and electrical: setup -26.8 ps (reciprocal unit; 18 endpoints) hold -0.6 ps (channel store 1 address) 2 capacitance pins (parameter set load path) 2 slew pins; own checks fail region share of reciprocal_unit (84.7%) and the port window (+39.0 ps),125780,17786,,-0.0268,-0.2598,-0.0006,0,0,18.5,285,42.9,rel_10.rst
rel-11,make signoff of 0fdf11d (RTL 6d70731) from an empty build folder in 4 h 38.5 min (global route 67.1 min; route 103.3 min; 40.5 GB); SIGNOFF FAIL on routing (one M2 spacing violation at channel store 0) and setup -8.7 ps (clk reset release into the parameter set; 4 endpoints); hold electrical and every own check pass,125784,17764,,-0.0087,-0.0210,0.0031,0,1,19.9,278,42.4,rel_11.rst
rel-11-eco,ECO stage of 7f66c8a (from 73b77a8) on rel-11's routed database in its build folder (make do-eco 16.5 min) and sign-off; SIGNOFF FAIL on routing only (the one M2 spacing violation at channel store 0); setup +1.3 ps hold +3.1 ps electrical and every own check pass,125784,17764,,0.0013,0,0.0031,0,1,19.9,50,,rel_11.rst
eco-5,reroute of channel_store.read_data[54] on rel-11's ECO database by destroying its wires and running detailed_route on the routed block at four threads (stopped: the router took up the whole block again; 19 GB two minutes into its first pass),,,,,,,,,,8,19.0,rel_11.rst
eco-6,reroute step of 2c25e67 (flow/eco_reroute.py) on rel-11's ECO database at four threads: one net routed in a scratch copy with 5368012 obstruction shapes for the other nets; 0 violations; 77 shapes copied,,,,,,,,0,,2,6.3,rel_11.rst
rel-11-eco2,ECO stage of 2c25e67 (reroute then threshold swaps) on rel-11's routed database in its build folder (make do-eco 20.1 min) and sign-off from ef3fcdb; SIGNOFF PASS (28 passed); setup +1.3 ps hold +3.1 ps; routing and DRC pass,125784,17764,,0.0013,0,0.0031,0,0,19.9,54,11.6,rel_11.rst
rel-11-release,release verdict (signoff run --release) of rel-11-eco2's database from 5592fac and make handoff; SIGNOFF PASS (29 passed under the release bars); hand-off read-back within 0.2 ps of sign-off,125784,17764,,0.0013,0,0.0031,0,0,19.9,43,11.6,rel_11.rst
du-1,placement stages alone on rel-11's floorplanned database with the dont-use list set ahead of buffer_ports (four threads; trial only): 0 barred port buffers against 392; detailed-placement repair still resizes into NAND2x1p5,,,,-0.0475,,,,,,,,dont_use_1.rst
rel-12,make signoff of 2c25e67 from an empty build folder in 4 h 46.2 min (global route 73.8 min; route 100.7 min; 40.3 GB); every stage repeated rel-11 and its ECO stage rel-11-eco2; SIGNOFF FAIL only on the stale pending row of the routing violation (27 passed; every check's items pass); own checks pass,125784,17764,,0.0013,0,0.0031,0,0,19.9,286,42.3,rel_12.rst
