run,level,rtl,window,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,record
S1,plaice_engine,scratch netlist,16,pdn,,,,,,,,pdn_tie_cells.rst
Y1,plaice_engine,first,16,synth (failed),,,,,,,,engine_synthesis.rst
Y2,plaice_engine,third,16 (set for the count),synth,,,,,,479444,,engine_synthesis.rst
Y3,plaice_engine,third,12,synth,,,,,,437266,,engine_synthesis.rst
Y4,plaice_top,third,,synth,,,,,,396562,,engine_synthesis.rst
P0,plaice_engine,first,16,place (failed in scan stitching),,,,,,,,scan_stitch.rst
P1,plaice_engine,first,16,place,-0.41,-7.21,-0.32,,,574820,59,engine_placement.rst
P2,plaice_engine,second,16,place,-0.09,-0.09,-0.64,,,566176,58,engine_placement.rst
P3,plaice_engine,second,16,place,0.15,0.00,-0.64,,,566179,58,engine_placement.rst
P4,plaice_engine,third,12,place,0.16,0.00,-0.66,,,514371,58,engine_placement.rst
T1,plaice_top,third,12,pdn (failed: PDN-0179),,,,,,,,top_floorplan.rst
T2,plaice_top,third,12,place (failed: scan pattern),,,,,,,,scan_stitch.rst
T3,plaice_top,third,12,place (failed: RSZ-0025),,,,,,,,top_floorplan.rst
T4,plaice_top,third,12,place,-10.43,-655.10,-25.21,,,494048,82,top_floorplan.rst
T5,plaice_top,fourth,12,place,-10.10,-636.65,-25.22,,,494458,82,top_floorplan.rst
T6,plaice_top,fifth,12,place,-9.92,-638.61,-25.29,,,493875,82,scan_stitch.rst
P5,plaice_engine,third,12,place (platform views),0.16,0.00,-0.65,,,514645,58,engine_layout.rst
C1,plaice_engine,third,12,cts,0.096,0.00,0.052,,,582485,62,engine_layout.rst
G1,plaice_engine,third,12,grt,0.034,0.00,0.039,0,,584122,62,engine_layout.rst
R1,plaice_engine,third,12,route (extracted),-0.360,-4.38,-0.035,0,0,584171,62,engine_layout.rst
E1,plaice_engine,third,12,eco and finish (extracted),0.047,0.00,0.039,0,0,584962,62,engine_layout.rst
E2,plaice_engine,third,12,eco with port buffers (extracted),-0.022,-0.02,0.058,0,0,,,engine_layout.rst
E3,plaice_engine,third,12,second eco pass and finish (extracted),0.063,0.00,0.058,0,0,585969,62,engine_layout.rst
T7,plaice_top,fifth,12,place (platform views and port buffers),0.13,0.00,-0.53,,,444256,82,top_layout.rst
T8,plaice_top,fifth,12,cts,0.303,0.00,0.050,,,506780,83,top_layout.rst
T9,plaice_top,fifth,12,grt,0.024,0.00,-0.063,0,,512045,83,top_layout.rst
T10,plaice_top,fifth,12,route (extracted),-0.082,-0.18,-0.539,0,0,,83,top_layout.rst
T11,plaice_top,fifth,12,eco and finish (extracted),0.272,0.00,-0.076,0,0,514651,83,top_layout.rst
F1,plaice_engine,frozen (bec65ce),12,place,0.47,0.00,,,,,,engine_frozen_rtl.rst
F2,plaice_engine,frozen (bec65ce),12,grt,0.15,0.00,,0,,,,engine_frozen_rtl.rst
F3,plaice_engine,frozen (bec65ce),12,route (extracted),-0.244,-0.64,0.007,0,0,,,engine_frozen_rtl.rst
F4,plaice_engine,frozen (bec65ce),12,eco and finish (extracted),0.119,0.00,0.052,0,0,,62,engine_frozen_rtl.rst
F5,plaice_top,frozen (bec65ce and the abort_q fix),12,place,0.05,0.00,,,,,,top_layout.rst
F6,plaice_top,frozen (bec65ce and the abort_q fix),12,grt,-0.055,-0.05,-0.256,0,,,83,top_layout.rst
F7,plaice_top,frozen (bec65ce and the abort_q fix),12,route (extracted),0.143,0.00,-0.399,0,0,,83,top_layout.rst
F8,plaice_top,frozen (bec65ce and the abort_q fix),12,eco and finish (extracted),0.244,0.00,-0.082,0,0,,83,top_layout.rst
G1,plaice_engine,frozen (bec65ce),12,place (core sized for growth),0.47,0.00,,,,,50.5,engine_closure.rst
G2,plaice_engine,frozen (bec65ce),12,grt,0.106,0.00,0.050,0,,,,engine_closure.rst
G3,plaice_engine,frozen (bec65ce),12,route (extracted),0.329,0.00,0.001,0,0,,,engine_closure.rst
G4,plaice_engine,frozen (bec65ce),12,eco and finish (extracted),0.328,0.00,0.052,0,0,642800,54.0,engine_closure.rst
G5,plaice_top,frozen with the reassembly fix (b3bdc3c),12,place,0.12,0.00,-0.53,,,,,top_closure.rst
G6,plaice_top,frozen with the reassembly fix (b3bdc3c),12,grt,-0.079,-0.59,-0.039,0,,,,top_closure.rst
G7,plaice_top,frozen with the reassembly fix (b3bdc3c),12,route and clock balance (extracted),-0.652,-6.88,-0.239,0,0,,,top_closure.rst
G8,plaice_top,frozen with the reassembly fix (b3bdc3c),12,eco and finish (extracted),0.066,0.00,0.050,0,0,515602,,top_closure.rst
G9,plaice_top,port registers (2fd7519),12,synth,,,,,,,,top_ports.rst
G9,plaice_top,port registers (2fd7519),12,place (engine-first chains),1.21,0.00,-0.54,,,,,top_equivalence.rst
G9,plaice_top,port registers (2fd7519),12,cts,0.955,0.00,0.049,,,524942,,top_clocks.rst
G9,plaice_top,port registers (2fd7519),12,grt (Metal5 ceiling),0.398,0.00,-0.096,0,,,,top_drc.rst
G9,plaice_top,port registers (2fd7519),12,route and clock balance (extracted),0.143,0.00,-0.026,0,0,,,top_agreement.rst
G9,plaice_top,port registers (2fd7519),12,eco with SRAM pin buffers (extracted),0.183,0.00,0.050,0,0,,,top_electrical.rst
G9,plaice_top,port registers (2fd7519),12,finish and sign-off (extracted),0.182,0.00,0.050,0,8190,543740,,top_drc.rst
G10,plaice_top,port registers (2fd7519),12,place (flow SDC without the scan_en bound; stopped),-9.87,-618.63,-0.54,,,,,top_g10.rst
G10,plaice_top,port registers (2fd7519),12,place,1.21,0.00,-0.54,,,,,top_g10.rst
G10,plaice_top,port registers (2fd7519),12,cts,0.955,0.00,0.049,,,,,top_g10.rst
G10,plaice_top,port registers (2fd7519),12,grt,0.398,0.00,-0.096,0,,,,top_g10.rst
G10,plaice_top,port registers (2fd7519),12,route and clock balance (extracted),0.143,0.00,-0.026,0,0,,,top_g10.rst
G10,plaice_top,port registers (2fd7519),12,eco with 30% capacitance margin (extracted),0.200,0.00,0.053,0,0,,,top_electrical.rst
G10,plaice_top,port registers (2fd7519),12,finish and sign-off (extracted),0.200,0.00,0.053,0,0,543928,,top_g10.rst
G11,plaice_top,port registers (2fd7519),12,place (12 threads; equal to G10's),1.21,0.00,-0.54,,,,,top_g11.rst
G11,plaice_top,port registers (2fd7519),12,cts (12 threads; equal to G10's),0.955,0.00,0.049,,,,,top_g11.rst
G11,plaice_top,port registers (2fd7519),12,route (G10's; equal at 12 threads in a trial),0.143,0.00,-0.026,0,0,,,top_g11.rst
G11,plaice_top,port registers (2fd7519),12,eco with buffers from extracted capacitance (extracted),0.182,0.00,0.054,0,0,,,top_electrical.rst
G11,plaice_top,port registers (2fd7519),12,finish and sign-off (extracted),0.182,0.00,0.054,0,0,544059,,top_g11.rst
R1,plaice_engine,port registers (2fd7519),12,clean build for release 1.0 (equal to G4; SIGNOFF PASS),0.328,0.00,0.052,0,0,643219,54.0,release_1_0.rst
R1,plaice_top,port registers (2fd7519),12,clean build for release 1.0 (equal to G11; SIGNOFF OPEN on mutants),0.182,0.00,0.054,0,0,544059,,release_1_0.rst
E1,plaice_top,register port of release 1.1 (9b7188d),12,functional ECO on release 1.0's top and sign-off in parts (DRC open at the time of the record),0.182,0.00,0.054,0,,544443,,eco_1_1.rst
R2,plaice_engine,port registers (2fd7519),12,clean build for release 1.1 (release 1.0's engine rebuilt and matching its digests; SIGNOFF PASS),0.328,0.00,0.052,0,0,643219,54.0,release_1_1.rst
R2,plaice_top,register port of release 1.1 (9b7188d),12,clean build for release 1.1 (ECO equal to E1's; SIGNOFF OPEN on mutants),0.182,0.00,0.054,0,0,544443,,release_1_1.rst
E2,plaice_engine,port registers (2fd7519),12,spare cells and decap on release 1.0's engine (SIGNOFF PASS),0.323,0.00,0.051,0,0,655563,54.7,eco_1_2.rst
E2,plaice_top,register port of release 1.1 (9b7188d),12,spare cells and decap on release 1.1's top (sign-off in parts; DRC open),0.181,0.00,0.054,0,,558632,,eco_1_2.rst
R3,plaice_engine,port registers (2fd7519),12,clean build for release 1.2 (equal to E2's; SIGNOFF PASS plain and release),0.323,0.00,0.051,0,0,655563,54.7,release_1_2.rst
R3,plaice_top,register port of release 1.1 (9b7188d),12,clean build for release 1.2 (equal to E2's; SIGNOFF OPEN on mutants),0.181,0.00,0.054,0,0,558632,,release_1_2.rst
CA,plaice_engine,port registers (2fd7519),12,cts trial A: release 1.2's tree (buf_16 every 100 um) on release 1.0's placement; skew 0.284 ns,,,,,,,,power_2_0.rst
CK,plaice_engine,port registers (2fd7519),12,cts trial K: buf_8 every 200 um; skew 0.239 ns; tree power 44% lower at default activity,,,,,,,,power_2_0.rst
CL,plaice_engine,port registers (2fd7519),12,cts trial L: buf_8 with buf_4 leaves; skew 0.411 ns,,,,,,,,power_2_0.rst
T1,plaice_engine,port registers (2fd7519),12,finish (release 1.2's RTL with release 2.0's tree; 51.85 mW at sign-off's power check),0.290,0.00,0.039,0,0,623248,,power_2_0.rst
B1,plaice_engine,clock gates (2601bca),12,eco (skew 0.337 ns after the tree; setup +0.088 ns; stopped),0.088,0.00,,0,,,,power_2_0.rst
B2,plaice_engine,clock gates (2601bca),12,eco (gate balance; balance again at the ECO took setup to +0.005 ns; stopped),0.005,0.00,,0,,,,power_2_0.rst
B3,plaice_engine,clock gates (2601bca),12,sign-off (29 passed; frozen outline one row low; 51.98 mW),0.297,0.00,0.068,0,0,628476,53.4,power_2_0.rst
P1,plaice_top,clock gates (2601bca),12,cts (flat skew 0.877 ns against 0.7; global route overflow; stopped),0.542,0.00,-0.036,,,,,power_2_0.rst
B5,plaice_engine,clock gates (2601bca),12,sign-off (30 passed; SIGNOFF PASS with frozen and the power goal; 51.25 mW; skew 0.260 ns after the tree),0.390,0.00,0.053,0,0,622210,,power_2_0.rst
P2,plaice_top,clock gates (2601bca),12,sign-off (29 passed; FAIL on clock-pin slew at 4 host_clk pins; 234.17 mW; flat skew 0.468 ns after the ECO's tree balance; 0.867 ns routed before it),0.348,0.00,0.052,0,0,553408,,power_2_0.rst
B6,plaice_engine,TAP and host reset mends (ddab071; engine RTL as B5),12,sign-off (31 passed; SIGNOFF PASS; 51.25 mW; rebuild of B5 on a new machine with the same figures),0.390,0.00,0.053,0,0,622210,,top_tap_reset.rst
P3,plaice_top,TAP and host reset mends (ddab071),12,route (tree 1.202 ns with the trim on a gate's output; 0.880 ns after; grt no overflow; detailed route 0 violations; two antenna passes; 8273 s),-0.700,-13.31,-0.130,0,0,,,top_tap_reset.rst
P3,plaice_top,TAP and host reset mends (ddab071),12,eco (six routing passes; 8094 s) and sign-off (28 passed; FAIL parasitics on one split tie net and clock-pin slew 245.6 ps at 11 pins; 236.28 mW; IR 0.78%),0.167,0.00,0.055,0,0,560580,,top_tap_reset.rst
P3,plaice_top,TAP and host reset mends (ddab071),12,finish again with split nets routed (1 net; 1245 s; sign-off parasitics passes; whole sign-off not run),0.164,0.00,0.054,0,0,,,top_tap_reset.rst
B7,plaice_engine,TAP and host reset mends (ddab071; engine RTL as B5),12,sign-off (31 passed; SIGNOFF PASS; 51.25 mW; rebuilt on a new machine at flow 645fa08 with B6's figures),0.390,0.00,0.053,0,0,622210,,top_tap_reset.rst
P5,plaice_top,TAP and host reset mends (ddab071),12,grt (engine's layer adjustments; no overflow; 719 s),0.616,0.00,-0.108,0,,,,top_tap_reset.rst
P5,plaice_top,TAP and host reset mends (ddab071),12,route (detailed route 979 s with 0 violations; 19 antenna nets left to the ECO),,,,0,0,,,top_tap_reset.rst
P5,plaice_top,TAP and host reset mends (ddab071),12,eco (four edits and antennas once at the end; 3966 s) and sign-off (28 passed; FAIL antenna on one net and lvs on one short; 236.2 mW; IR 0.72%; flat insertion 5.227 ns against 5.1),0.245,0.00,0.047,0,0,551890,,top_tap_reset.rst
P6,plaice_top,TAP and host reset mends (ddab071),12,eco with the top's clock delay row taken out first (P5's routed database; beside P5's sign-off; 4643 s) and sign-off (29 passed; SIGNOFF OPEN on lvs and mutants; 236.05 mW; IR 0.72%; flat insertion 4.832 ns; make checks 24 passed),0.248,0.00,0.053,0,0,551350,,top_tap_reset.rst
B8,plaice_engine,TAP and host reset mends (ddab071; engine RTL as B5),12,sign-off (31 passed; SIGNOFF PASS; 51.25 mW; whole build from an empty build/ at flow 00f175e with B7's figures),0.390,0.00,0.053,0,0,622210,52.9,top_tap_reset.rst
P7,plaice_top,TAP and host reset mends (ddab071),12,grt (as P5; no overflow; 859 s),0.616,0.00,-0.108,0,,,,top_tap_reset.rst
P7,plaice_top,TAP and host reset mends (ddab071),12,route (different nets' cuts at least 0.23 um apart; 1074 s with 0 violations; 19 antenna nets left to the ECO),,,,0,0,,,top_tap_reset.rst
P7,plaice_top,TAP and host reset mends (ddab071),12,eco (P6's edits; 3295 s) and sign-off (30 passed; SIGNOFF OPEN on mutants only; LVS clean; 236.05 mW; IR 0.719%; flat insertion 4.832 ns; make checks 24 passed; whole build from an empty build/ at 00f175e),0.248,0.00,0.053,0,0,551350,,top_tap_reset.rst
B8s,plaice_engine,TAP and host reset mends (ddab071; engine RTL as B5),12,gds (commit c775cd8's flow from B9's clock-tree database in a scratch checkout; strict antenna deck: one SRAM address input at 252.8 on Metal4),,,,0,0,,,sram_antennas.rst
B9,plaice_engine,TAP and host reset mends (ddab071; engine RTL as B5),12,grt (antenna cell beside 545 SRAM input pins after repair; no overflow; 99 s),0.187,0.00,0.009,0,,,,sram_antennas.rst
B9,plaice_engine,TAP and host reset mends (ddab071; engine RTL as B5),12,eco (3 more SRAM antenna cells in an edit of its own; 1509 s) and sign-off (30 passed; SIGNOFF PASS; 51.28 mW; strict antenna deck 0 gates at 200 or over; whole build from an empty build/ at 7763477),0.409,0.00,0.050,0,0,625280,,sram_antennas.rst
P8,plaice_top,TAP and host reset mends (ddab071),12,grt (antenna cell beside 1154 SRAM input pins after repair; no overflow; 860 s),0.566,0.00,-0.155,0,,,,sram_antennas.rst
P8,plaice_top,TAP and host reset mends (ddab071),12,route (1998 s with 0 violations; 17 antenna nets left to the ECO),,,,0,0,,,sram_antennas.rst
P8,plaice_top,TAP and host reset mends (ddab071),12,eco (stopped in final round 1 with RSZ-3006: clock-pin slew repair on a spare tie net; setup -1.121 ns at that round; no layout),-1.121,-1.12,-0.060,,,,,sram_antennas.rst
P9,plaice_engine,TAP and host reset mends (ddab071; engine RTL as B5),12,eco and finish again for the clock-pin fix of 883f295 (eco.odb; final.odb; final.gds and views byte for byte B9's),0.409,0.00,0.050,,0,625280,,sram_antennas.rst
P9,plaice_top,TAP and host reset mends (ddab071),12,eco from P8's routed.odb with 883f295 (7 TAP clock pins repaired; final round 4 clean; 0 antenna nets; 6337 s),0.216,0.00,0.033,,0,,,sram_antennas.rst
P9,plaice_top,TAP and host reset mends (ddab071),12,finish on eco.odb (flat skew 0.766 ns: u_queue1 A_CLK at 5.087 ns behind a tree balance chain 621 um from its pin),0.215,0.00,0.033,,,,,sram_antennas.rst
P9,plaice_top,TAP and host reset mends (ddab071),12,trim (4e41d0a: 16 buffers of 8 chains moved beside their SRAM clock pins; 20 nets routed again; 879 s) and finish (flat 4.333 to 4.852 ns; skew 0.519 ns),0.216,0.00,0.031,,0,,,sram_antennas.rst
P9,plaice_top,TAP and host reset mends (ddab071),12,sign-off (30 passed; SIGNOFF OPEN on the mutant draw; 235.28 mW; IR 0.75%) and make checks (27 passed; strict antenna deck 0 gates at 200 or over on both levels' GDS; flat insertion 4.959 ns; skew 0.626 ns; setup +0.195 ns),0.216,0.00,0.031,,0,565632,,sram_antennas.rst
