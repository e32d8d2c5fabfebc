run,title,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
001,power grid cut at every bank column,floorplan,,,,,,,6d08389
002,state macros against the lowest summary pins,place,36.5,0,-10.6,0.099,,3716,ea77f34
003,first placement of the synthesized RTL,place,36.5,0,-10.6,0.099,,3716,ea77f34
004,second synthesis of the RTL (20524 cells),place,31.0,0,-10.8,0.0995,,3779,5c44e1b
