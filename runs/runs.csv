run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilisation_pct,note
place-1,place,19.2,0,,,,4875,55,ideal clocks; slow corner only
cts-1,cts,,,,,,,,SRAM clock pins on their bank's branch net: pins 59 to 84 ps behind the bank controller
cts-2,cts,,,,,,,,two buffers from the bank's gate: pins 6 to 26 ps behind
cts-3,cts,,,,,,,,copy of the bank's gate on the free tree and buffers 110 um apart: pins 55 to 69 ps ahead
cts-4,cts,26.7,0,6.3,,,5272,57,hold buffers HB1 to HB4 freed: 583 slew violations up to 604 ps; reverted
cts-5,cts,22.6,0,6.2,,,5438,57,plain buffers for hold: 3380 of them and no limit broken
route-1,route,-75.4,-2128.2,9.7,0,0,,,port budgets read against an ideal clock after the tree; 3557 needless hold buffers
route-2,route,21.3,0,7.5,0,0,5554,58,port budgets against the tree; 476 mm of wire
eco-1,eco,21.3,0,10.2,0,0,5573,58,243 hold buffers on the extracted wires
signoff-1,signoff,29.6,0,-44.6,0,0,5460,57,SIGNOFF FAIL: electrical slew and port buffers; shift hold on axil_rst_n; rtl and gatesim on a layout older than the RTL; mutants
route-3,route,16.4,0,6.9,0,0,5574,57,current RTL; port buffers; scan_en tree; shift hold stage; 459 mm of wire
eco-3,eco,16.4,0,11.6,0,0,5594,57,256 hold buffers
signoff-2,signoff,23.0,0,11.5,0,0,5480,57,SIGNOFF PASS: 28 checks passed; 35679 placed cells; 459 mm of wire
