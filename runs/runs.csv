run,commit,stage,clock,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
s01,909c17b,synthesis,,,,,,,965263,47388,first synthesis at COEFFS_PER_CYCLE 16; 44283 logic cells
p01,909c17b,global placement,clk_core,0.523,0.000,-0.697,,,965263,47388,ideal clocks; slow corner; all hold misses at SRAM inputs
p01,909c17b,global placement,clk_net,1.180,0.000,-0.325,,,965263,47388,ideal clocks; slow corner
p01,909c17b,global placement,clk_reg,8.760,0.000,0.209,,,965263,47388,ideal clocks; slow corner
b01,513b0a6,rtl bench,,,,,,,,,plane_cycles 62 before the packer change and 48 after it
