run,netlist,outline_um,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,minutes
01-synth,first synthesis,,synthesis,,,,,,14166,,33.6,12.2
02-place-248,first synthesis,248.4x124.2,detailed placement,-247.4,-28778,-16.4,0.100,0,15473,67.8,27.4,60.7
03-place-no-slvt,synthesis without SLVT,302.8x151.5,detailed placement,-331.5,-30404,-16.1,0.099,0,15605,45.9,1.4,67.6
04-place (group A east),first synthesis,302.4x151.2,detailed placement,-217.8,-6755,-16.3,0.099,0,15527,45.8,27.3,62.2
04-place,first synthesis,302.4x151.2,detailed placement,-204.1,-5187,-16.2,0.099,0,15494,45.8,27.3,60.3
06-place-committed,committed RTL,273.5x136.6,detailed placement,-2.7,-15.3,-16.4,0.100,0,11895,46.4,18.0,35.5
07-ci-d011f90,commit d011f90 from a clean clone,273.5x136.6,detailed placement,-1.9,-4.9,-16.4,,0,,46,16.5,53
09-pixel-lanes,commit 0da8eda at 12 lanes,,synthesis (killed at 35 GB),,,,,,,,,49
12-place,commit 438b96c,273.5x136.6,detailed placement,4.1,0.0,-12.6,,0,17133,46,19.3,
12-cts-buffers-only,commit 438b96c,273.5x136.6,clock trees (stopped in hold repair),,,-93.8,,,,,,
12-cts,commit 438b96c,273.5x136.6,clock trees,0.5,0.0,9.6,,,,,,14
13-grt,commit 438b96c,273.5x136.6,global routing,-14.1,-89.8,10.0,0.000,,,,,20
13-route-1,commit 438b96c,273.5x136.6,detailed routing (DRT-0255 at macro pins),,,,,,,,,15
13-route-2,commit 438b96c,273.5x136.6,detailed routing (same failure after tie merge),,,,,,,,,15
13-route-3,commit 438b96c,273.5x136.6,detailed routing (stopped for memory at 50% of iteration 0),,,,,,,,,32
13-route-4,commit 438b96c,273.5x136.6,detailed routing (iteration 0: 40015 violations; DRT-0206 at rdata_out[47] of every FIFO macro),,,,,40015,,,,71
13-route-5,commit 438b96c,273.5x136.6,detailed routing (stopped in route_pre.tcl: dbGuide_create without a via layer),,,,,,,,,2
13-trial-1,commit 438b96c,273.5x136.6,48-net routing trial: guide twins (2 pins unconnected),,,,,,,,,6
13-trial-2,commit 438b96c,273.5x136.6,48-net routing trial: guide twins and GCell origin (3 3) (2 pins unconnected),,,,,,,,,8
13-trial-3,commit 438b96c,273.5x136.6,48-net routing trial: macros 12 nm down onto M4 tracks (all connected),,,,,0,,,,7
13-route-6,commit 438b96c,273.5x136.6,detailed routing (0 violations after 5 iterations),,,,,0,18951,51,,236
14-signoff,commit 438b96c,273.5x136.6,sign-off groups on the routed block (extracted; setup SS func),-18.2,-80.4,-5.8,,0,13354,50.7,17.4,
15-signoff-full,commit 438b96c,273.5x136.6,whole sign-off run on the routed block (SIGNOFF FAIL; setup SS func; 46 deck markers),-18.2,-80.4,-5.8,,0,13354,50.7,17.4,58
16-eco-edit,commit 438b96c,273.5x136.6,ECO edits on the routed block (own extraction; changed nets estimated),4.1,0,6.1,,,,,,6
16-eco-route-5,commit 438b96c,273.5x136.6,ECO detailed routing of 385 changed nets (532 then 7 M2 shorts after 46 iterations),,,,,7,,,,79
16-eco-extracted,commit 438b96c,273.5x136.6,ECO block with the 7 shorts (own extraction; flow corners),27.9,0,-36.8,,7,,,,
17-place-stations-solid,commit 438b96c,273.5x136.6,detailed placement (bus stations fixed in solid blocks),-19.5,-308.1,-12.5,,,17143,46,19.6,38
17-place-stations,commit 438b96c,273.5x136.6,detailed placement (bus stations fixed at every other slot),-16.1,-180.6,-12.4,,,17142,46,19.6,38
19-place-macro-grid,commit 438b96c,272.6x136.4,detailed placement,1.3,0.0,-12.5,,0,17172,46,19.4,35
18-place-P,commit 438b96c,273.5x136.6,detailed placement (trial P: every endpoint to a 10 ps margin),1.2,0,-12.5,,,,,,40
18-cts-P,commit 438b96c,273.5x136.6,clock trees and repair (trial P; estimated wires),-1.8,-2.9,6.6,,,,,,
18-grt-P,commit 438b96c,273.5x136.6,global routing and repair (trial P; layer adjustments),10.0,0,10.0,0,,,,,
21-ci-place,commit 66cd7c0,272.6x136.4,detailed placement in a clean clone (CI),4.6,0,-12.5,,,17342,46.7,16.3,38
23-top-trial,run 13's routed block (LEF abstract),287.1x156.1,chip-level routing trial over the abstract,,,,0,0,,,,15
24-cts,commit cc852c3,272.6x136.4,clock trees and repair (estimated wires),10.2,,8.3,,,,,,13
24-grt,commit cc852c3,272.6x136.4,global routing and repair (stage end; worst path on its estimate),-31.6,,10.0,0,,,,,28
24-route,commit cc852c3,272.6x136.4,detailed routing (own extraction before ECO),-58.1,-1081,-4.1,0,0,,51.4,18.9,216
26-cts,commit 7360278,272.6x136.4,clock trees and repair (estimated wires),9.4,0,6.6,,,,,,11
26-grt,commit 7360278,272.6x136.4,global routing and repair (stage end on its estimate),9.55,0,10.0,0,,,,,39
26-route,commit 7360278,272.6x136.4,detailed routing (own extraction before ECO),-13.7,-142,2.8,0,0,,51.6,18.3,230
27-eco,commit f2ebd6e,272.6x136.4,ECO stage on run 26's routed block (own extraction after),9.71,0,6.07,0,0,,51.6,18.3,57
28-signoff,commit 6a1f035,272.6x136.4,sign-off run on run 27's final block (signoff's extraction),9.71,0,6.07,,26091,13588,51.6,18.3,128
29-cts,commit 1609d41,272.6x136.4,clock trees and repair with the port-register balance (estimated wires),9.4,0,6.6,,,,,,24
29-grt,commit 1609d41,272.6x136.4,global routing and repair (stage end on its estimate),8.20,0,10.0,0,,,,,43
29-route,commit 1609d41,272.6x136.4,detailed routing (router's count; no extraction yet),,,,0,0,,,,200
30-eco,commit 67d574f,272.6x136.4,ECO stage on run 29's routed block (own extraction after; final block lost),6.09,0,5.20,0,0,,,,47
31-eco,commit 02f256a,272.6x136.4,ECO stage with the constant-net step on run 29's routed block (own extraction after),6.08,0,5.19,0,0,,51.7,18.3,46
32-signoff,commit 02f256a,272.6x136.4,sign-off run on run 31's final block (signoff's extraction),6.09,0,5.19,,27,13608,51.7,18.3,71
33-eco,commit 29ae412,272.6x136.4,ECO stage with held-net patches and obstructions on run 29's routed block (own extraction after),6.17,0,5.45,0,0,,51.7,18.4,64
34-signoff,commit 40e426e,272.6x136.4,sign-off run on run 33's final block (signoff's extraction): SIGNOFF PASS,6.17,0,5.45,,0,13608,51.7,18.4,69
35-release,commit 44cf06a,272.6x136.4,release 1.0: clean clone from an empty build folder through make signoff with signoff run --release: SIGNOFF PASS,6.17,0,5.45,0,0,13608,51.7,18.4,362
36-rtl-repairs,commit cafc5eb,272.6x136.4,RTL repairs: bench and mutants; layout trial to global routing (setup after the stage's repair),-110.51,-7492.43,10.00,0,,,,,74
37-layout-trial,commit 7c05164,272.6x136.4,layout trial of the repaired RTL to global routing (setup after the stage's repair),-24.75,-181.74,10.00,0,,,,,58
37-release-again,commit 44cf06a,272.6x136.4,release 1.0 built again to global routing at 6 threads beside run 37 (setup after the stage's repair),8.20,0.00,10.00,0,,,,,57
38-trial-grt,commit 3d8b3c4,272.6x136.4,scratch trial: run 37's tree-stage database with a buffer at the m_axis_tready pin for the port gate's enable alone; global routing (setup after the stage's repair),-33.61,-667.77,10.00,0,,,,,32
38-route,commit 3d8b3c4,272.6x136.4,detailed routing of run 37's globally routed block (router's count; no extraction),,,,0,0,,,,192
38-eco,commit 3d8b3c4,272.6x136.4,ECO and final stages on run 38's routed block (own extraction after),5.34,0,6.24,0,0,,,,52
39-signoff,commit 3d8b3c4,272.6x136.4,sign-off run on run 38's final block (signoff's extraction): SIGNOFF FAIL on hold at FF and slew at 3 clock pins,5.34,0,-2.70,,0,13865,52.4,20.6,53
40-eco,commit f4f279d,272.6x136.4,ECO and final stages again on run 38's routed block: constraints read after the extraction; clock-net split (own extraction after),9.74,0,6.24,0,0,,,,62
41-signoff,commit 5277747,272.6x136.4,sign-off run on run 40's final block (signoff's extraction): SIGNOFF PASS,9.74,0,6.24,,0,13866,52.4,20.6,
42-eco,commit 18b2a40,272.6x136.4,ECO and final stages again on run 38's routed block: bus step on every bit's path; 28 output entry registers moved into the north band (own extraction after),9.75,0,6.26,0,0,,,,79
43-signoff,commit 18b2a40,272.6x136.4,sign-off run on run 42's final block (signoff's extraction): SIGNOFF FAIL on routing and LVS (shorts at the moved entry registers),9.75,0,6.26,,0,13866,52.4,20.6,61
