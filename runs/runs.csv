run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
lead-r1,12b4b2a,roc_slice,synthesis,,,,,,3234.6,23837,ORFS synthesis; cells include 6 SRAM macros; area without macros
lead-r1,12b4b2a,roc_slice,detail_place,0.0227,0.0,-0.0075,,,3650.4,23167,func SS ideal clocks; bist +0.0227; shift +6.638 on ungated registers only; hold before the clock tree
lead-r1,12b4b2a,roc_top,synthesis,,,,,,1710.1,11559,own cells without the eight slices
flow-top-1,2b8558a,roc_top,detail_place,-0.7416,-59.486,-0.0053,,,4064.6,24966,RTL of 2b8558a and flow as of 1c5068d; func SS ideal clocks; home-agent outbound selection placed beside the far slices
