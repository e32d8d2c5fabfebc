run,title,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
001,power grid cut at every bank column,floorplan,,,,,,,6d08389
002,state macros against the lowest summary pins,place,36.5,0,-10.6,0.099,,3716,ea77f34
003,first placement of the synthesized RTL,place,36.5,0,-10.6,0.099,,3716,ea77f34
004,second synthesis of the RTL (20524 cells),place,31.0,0,-10.8,0.0995,,3779,5c44e1b
005,outline at 53% (181.44 um core); lane fences measured and left off,place,58.0,0,-10.7,0.099,,3785,22ed235
006,SRAM clock pins left on the tree builder's register tree,clock,-63.1,-129.5,10.0,,,4168,cbf46de
007,first route; macro gaps cleared 14 M4 spacing faults; SPEF read for each corner,final,15.4,0,6.7,8,0,4333,cbf46de
008,first sign-off run on the routed design; a buffer on every port,signoff,32.0,0,-177.6,,0,4376,06d512a
009,complete sign-off run: IR 4.64% and 7.24%; V1.S.3 at the grid's stacks,signoff,32.0,0,-177.6,,43,4377,06d512a
010,ir and drc on the grid fixes: M7.W.2 at 0.80 um straps; IR 4.10% and 4.60%,signoff,,,,,43,,8c90e99
011,complete sign-off from make signoff: layout checks all pass; IR 2.67% and 2.50%,signoff,42.5,0,7.8,46,0,4382,84aec74
012,lane count: four lanes from the first synthesis (20534 cells) and placement (22522),place,31.0,0,-10.8,0.0995,,3779,5c44e1b
013,complete sign-off: SIGNOFF PASS with the shift-mode constraints fixed; RTL freeze,signoff,42.5,0,7.8,46,0,4382,49c61d4
014,complete sign-off from a clean clone: scan_en timed in shift mode and the flow; 15 planted faults caught; all mutants caught,signoff,56.1,0,8.5,62,0,4277,b6137a7
015,release 1.0: make release from a clean clone; SIGNOFF PASS under the release bars with 17 faults and ten hand-off checks,signoff,56.1,0,8.5,62,0,4277,707759e
016,hold repair at global route with delay cells; chains stitched by clock leaf after the tree: 685 hold cells against 2527,signoff,38.9,0,3.2,42,0,4112,844830e
017,release 1.1: make release from a clean clone; SIGNOFF PASS under the release bars with 17 faults and ten hand-off checks; 685 hold cells,signoff,38.9,0,3.2,42,0,4112,2a6a138
018,spare cells in 30 clusters; 15% slew and capacitance margin; clock-path limits by corner; clock stage aims at 30 ps; HB2 buffers at the depth and primitive inputs; row-end straps out to their reach: 773 hold cells and worst slew at 86%,signoff,51.0,0,5.1,51,0,4157,d198665
019,release 1.2: make release from a clean clone; SIGNOFF PASS under the release bars with 18 faults and thirteen hand-off checks; 773 hold cells,signoff,51.0,0,5.1,51,0,4157,65972f7
020,DW_PASS and ID revision 2 as a metal-only change on the 1.2 base: 11 spares in three clusters and 30 nets on M2 to M5; SIGNOFF PASS with V5 to M7 and the base layers frozen,signoff,50.8,0,5.2,0,0,4157,d987835
021,release 1.3: make release from a clean clone; SIGNOFF PASS under the release bars with 19 faults and the frozen check; thirteen hand-off checks,signoff,50.8,0,5.2,0,0,4157,50f68d7
022,the 1.2 GHz grade at 833 ps: clock-path limits by rule; the tree builder's own leaf aim; gated roots on BUFx8; late clock pins upsized or given a halfway repeater; fourteen trials; SIGNOFF PASS with IR at 2.82%,signoff,37.0,0,5.4,0,0,4122,f6a9333
023,release 1.4: make release from a clean clone; SIGNOFF PASS under the release bars with 18 faults and thirteen hand-off checks at 833 ps,signoff,37.0,0,5.4,0,0,4122,36a9d58
024,power recovery: bank root gate; retire output register loaded only with a record; spare flops behind five gates; clock-path slew repaired on the routed design; clock buffers between the straps; thirteen trials; SIGNOFF PASS with --record,signoff,18.4,0,6.2,0,0,4120,1cd5cff
025,release 1.5: make release from a clean clone; SIGNOFF PASS under the release bars with 21 faults and thirteen hand-off checks; idle 0.852 mW,signoff,18.4,0,6.2,0,0,4120,17cd767
026,COUNT_HOLD as a metal-only change on release 1.5: new metal-change stage; 18-cell gate-level patch on 20 spares and two turned-on groups; four layout trials; trial of a second patch; SIGNOFF PASS with --record,signoff,19.5,0,6.2,0,0,4120,3bb6f8e
027,release 1.6: make release from a clean clone; SIGNOFF PASS under the release bars with frozen judged; 24 faults and thirteen hand-off checks; idle 0.939 mW,signoff,19.5,0,6.2,0,0,4120,54eea5a
028,two-lane level: sign-off's function checks (lock design bench coverage mutants) pass; 2 lanes; 2000 tile tests per kcycle; latency 10; mutants 29 of 30 and 19 of 20,function,,,,,,,7d76254
029,two-lane level first full pass: 179.28 um core at 53.0% and die 33708.96 um2; RTL freeze; channels 23.328 um and 70 ps leaf aim after two trials; SIGNOFF PASS with --record; idle ratio 6.8%,signoff,57.7,0,2.5,0,0,3428,7e4019f
030,both levels from one clean clone: release 1.6 SIGNOFF PASS with its released DEFs (bf4e450a 6b8343ba) and a two-lane pending row present; two-lane SIGNOFF PASS (90eac600); CI 8 min 6 s,signoff,,,,,,,1268ce5
031,two-lane level closed: trunk-drive split and chain guard; 70 ps aim kept against 80 ps on the kept channels; port reference on the wires and a second ECO hold round; SIGNOFF PASS with --record; views and two-copy top passed; release 1.6 DEFs unchanged,signoff,28.6,0,5.5,0,0,3425,c0b6c75
032,release 1.7: make release then make LEVEL=hiz_cull_l2 release from one clean clone; SIGNOFF PASS at both levels under the release bars; 24 and 22 faults; DEFs bf4e450a 6b8343ba b1f55394,signoff,28.6,0,5.5,0,0,3425,de58bbc
033,dual-unit cluster first full pass: units 240 um apart on the bump grid; die 265.68 x 505.68 um; readies registered after the first layout missed by 87.5 ps; levels passing; SIGNOFF FAIL on gatesim power ir drc slack (pending rows),signoff,-39.1,-153.2,2.6,0,1504,1263,5b1b4f8
034,releases 1.6 and 1.7 rebuilt beside the pair in one clean clone: DEFs bf4e450a 6b8343ba b1f55394; make signoff at hiz_cull SIGNOFF PASS with rebuilt 7 of 7; top-check on release 1.6's views PASS,signoff,,,,,,,6369d94
035,dual-unit cluster closure: capture registers at the ports; chains u_even u_odd pair; grid stacks under M6 straps; reset trunks; IR 1.53/1.81%; SIGNOFF FAIL on faults (patch rewritten then 3 of 3); open drc (tool) gatesim (locked patch) ir sum (tool) clock slew 74.7 ps,signoff,16.3,0,4.5,0,1688,1756,9ca92ff
036,one more buffer on the pair's clock string (trial): clock-path slew 54.9 ps at SS; sign-off setup at func SS -1.3 ps on the broadcast link into u_even; reset trunk buffers held; not kept,signoff (slack clocks electrical),-1.3,-3.5,7.3,0,,1721,1780b33
037,release 1.8 from one clean clone: hiz_cull and hiz_cull_l2 SIGNOFF PASS under the release bars (DEFs bf4e450a 6b8343ba b1f55394); unit whole run PASS; hiz_pair SIGNOFF OPEN (gatesim drc pending) with DEF 99927dda and record 22 of 22; pair hand-off 13 of 13,signoff,16.3,0,4.5,0,1688,1756,0f1ef54
038,the pair's clock string takes one more buffer (six wires of about 103 um) by rule; ports keep their buffers; reset trunks held; clock-path slew 59.9 ps at SS over all pins (pair tree 52.0); top check PASS; SIGNOFF OPEN (gatesim drc pending); record on 6408b02,signoff,15.1,0,3.2,0,1634,1749,6408b02
039,release 1.8 made again from one clean clone of 8464e29: hiz_cull and hiz_cull_l2 SIGNOFF PASS under the release bars (DEFs bf4e450a 6b8343ba b1f55394); unit whole run PASS; hiz_pair SIGNOFF OPEN (gatesim drc pending) with DEF 9e8dfea6 and record 22 of 22; pair hand-off 13 of 13,signoff,15.1,0,3.2,0,1634,1749,8464e29
040,port mends at four lanes laid out from RTL (release 1.6's function): first layout IR 3.26% VSS on the shadowed rail under the queue macros; stacks 2 um beside each M7 strap; late clock gates sized; two hold rounds; trunk drive 4 ps under the clock-slew limit; SIGNOFF PASS 30 checks with DEF 6c4e4061; record on 4bf7c3a,signoff,23.8,0,4.3,0,0,4114,4bf7c3a
041,port mends at two lanes: SIGNOFF PASS 29 checks and 19 faults with DEF 5b949eeb; every own check passes; record on f0acfaf,signoff,30.4,0,5.8,0,0,3423,f0acfaf
042,four lanes with the slew repair after the ECO's second hold round: worst slew at SS 273.6 ps (85.5%) from 299 ps (93.4%); SIGNOFF PASS 30 checks with DEF 54a3fbd9; every own check passes; record on 2c02258,signoff,23.8,0,4.6,0,0,4114,2c02258
043,the pair on the mended units (run 042's layout): SIGNOFF OPEN 29 checks with drc open (tool) and gatesim passing from every start; own checks read the unit's layout in build/pnr after a fix; hclk clock-path slew 70.4 ps failed; IR sum 4.10/3.90% (tool); DEF 5160d117,signoff,15.9,0,3.0,0,1706,1636,c635387
044,the pair's hclk root beside its port: hclk clock-path slew 48.2 ps; bench cases that kill run 043's two observable surviving mutants; SIGNOFF OPEN 29 checks with drc open (tool); every own check passes but the IR sum (tool); DEF 7bcba7f1; record on dd72f40,signoff,27.1,0,5.2,0,1582,1648,dd72f40
045,four lanes with the open announce port and clock buffers kept off each other's stretch of rail: first layout 3.16% VDD at three queue leaf buffers on one rail; SIGNOFF PASS 30 checks with DEF 78487eb8 (VDD 2.54% VSS 2.58%); every own check passes; record on df5b0ec,signoff,41.1,0,1.6,0,0,4126,df5b0ec
046,two lanes with the open announce port: SIGNOFF PASS 29 checks and 19 faults with DEF 34aec52d; every own check passes; record on df5b0ec,signoff,23.7,0,5.1,0,0,3451,df5b0ec
047,the pair without its announce stage on units with the open announce port: bench cases of a held announce fail on the previous RTL; SIGNOFF OPEN 29 checks with drc open (tool; 1582 markers on SRAM pins); every own check passes but the IR sum 3.68/3.99% (tool); DEF 45f7fa5a; record on 474af82,signoff,5.5,0,2.9,0,1582,1621,474af82
