stage,level,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth,pbf_slice,e94d0a0-dirty,4,0,,,,6935,7933,first synthesis of the RTL; ROB_DEPTH 16; slack by the synthesis estimate; area includes 5618 um2 of SRAM
synth,pbf,e94d0a0-dirty,1,0,,,,1695,11874,first synthesis of the RTL; slices as black boxes; slack by the synthesis estimate
synth,pbf_slice,e94d0a0-dirty,-9,,,,,6930,7957,later RTL at default effort; misses at bank_rsp_pop and the atomic loop
synth,pbf_slice,e94d0a0-dirty,1,0,,,,6926,7796,later RTL at high effort
place,pbf_slice,e275cfc-dirty,17,0,-29,,,7400,11046,first placement of the RTL; core 118.85 x 115.56 um at 53.0%; ideal clocks; hold at FF before the tree; area includes SRAM
place,pbf,e275cfc-dirty,-851,-478633,-1,,,114603,23129,first top placement on the slice's placed views; worst paths from core_rst_n through the reset bypass; area includes slices
place,pbf,e275cfc-dirty,-655,-274520,-2,,,114598,23129,scan ports moved to the side nearer their slice; -363 without the core_rst_n paths (crossbar handshakes); area includes slices
synth,pbf,e94d0a0-dirty,-261,,,,,59306,11894,slices timed by their slow view (area includes them); raw reset with an input delay of 555 ps
synth,pbf,e94d0a0-dirty,0,0,,,,59321,11645,slices timed by their slow view (area includes them); resets bounded to one period; latest path the request handshake
synth,pbf_slice,e1bdeb2-dirty,-23,,,,,6936,8036,one-hot crossbar selects and grant-last registers; select budgets 978 ps out and grants 958 ps in; slack by the synthesis estimate; area includes 5618 um2 of SRAM
place,pbf_slice,e1bdeb2-dirty,-29,-554,-28,,,7406,,new handshake budgets with setup repair; synthesis folded the pop into an enable behind reserved[2]
place,pbf_slice,e1bdeb2-dirty,14,0,-29,,,7426,11383,next values kept as nets so the grant and pop are the last select; setup repair 20 ps margin; ideal clocks; area includes SRAM
synth,pbf,e1bdeb2-dirty,1,0,,,,59605,11819,one-hot selects and shallow arbiters; slices timed by their new slow view (area includes them); slack by the synthesis estimate
place,pbf,e1bdeb2-dirty,-120,-773,-1,,,114861,23109,handshakes +126 (response) and +174 (request); worst paths core_rst_n to eng3_req_ready through the reset bypass; crossbar gates in their region; area includes slices
place,pbf,b730c13,-33,-139,-1,,,114783,,separate repair stage on the saved placement; worst paths core_rst_n to east engine outputs (611 ps bound); handshakes +117
synth,pbf_slice,36024ba-dirty,-36,,,,,7391,9823,ROB_DEPTH 32; slack by the synthesis estimate; area includes 5618 um2 of SRAM
place,pbf_slice,36024ba-dirty,-10,-19,-36,,,8019,,ROB_DEPTH 32; die 129.7 x 116.6 um at 54%; grant paths into the response queue and ingress; area includes SRAM
place,pbf,36024ba-dirty,107,0,-3,,,123970,,reset bypass replaced by an OR; die 545.8 x 298.1 um; every core_clk path +107 or better; area includes slices
groute,pbf_slice,41fe1c5,,,,0,,8019,,global route M2-M5; 0 overflow; tightest gcell 150% in an SRAM channel
place,pbf_slice,41fe1c5,,,,,,8019,,make floorplan-figures on the placed DEF; utilization 54.0% of the 128.63 x 115.56 um core (cells and taps and SRAMs)
place,pbf,41fe1c5,,,,,,,,make floorplan-figures on the placed DEF; all six channels between neighbouring slices 5.40 um with no cell in them; north row R0 and south row R180 in order
route,pbf,8172ff5-dirty,-13,,-88,0,0,,,placed slice views (ideal clock inside the slice); first pass through the new stages; floorplan moved the slices onto the M4 and M5 tracks; see runs/route_top_1.rst
cts,pbf_slice,8172ff5-dirty,-74,-2483,4,,,8127,12422,tree skew bounded at 30 ps; SRAM clock 41 ps ahead of its launching registers at ss; placement estimates; misses only on the crossbar handshake loop; area includes SRAM
groute,pbf_slice,8172ff5-dirty,-78,-2407,6,0,,8161,12996,M2-M5 after the tree; tightest gcell 151% at the east SRAM channel; global-route estimates
route,pbf_slice,8172ff5-dirty,,,,0,0,8161,12996,detailed route in 2.5 min; no antenna violation
eco,pbf_slice,8172ff5-dirty,-71,-2387,10,0,0,8188,13471,repair on extracted wires; 940 nets routed again; SRAM clock 49 ps ahead at ss; no hold cell on an SRAM input
signoff,pbf_slice,8172ff5-dirty,-72,-2005,11,,0,8113,13463,first whole sign-off; fails slack (handshake loop); port buffers; ring chain ending on a synchronizer; record; IR 0.22%; area is cells and SRAM
cts,pbf,8172ff5-dirty,3,0,13,,,124125,24620,routed slice views; port rows and a buffer at every port; core_clk 414 to 466 ps at the slice pins at SS; area includes slices
groute,pbf,8172ff5-dirty,-52,-471,13,0,,124354,27524,after repair on the global routes; 4029 gcell edges over the adjusted capacity with free tracks; tightest gcell 112%; area includes slices
route,pbf,8172ff5-dirty,-28,,2,,0,,,detailed route in 67 s on 6 threads; 931747 um of wire; router's own extraction
eco,pbf,8172ff5-dirty,1,0,13,,0,124406,28340,one round of repair on extracted wires with a 12 ps hold margin; 3532 hold cells; handshakes +41 (request) and +73 (response); see runs/route_top_2.rst
signoff,pbf,8172ff5-dirty,1,0,12,,0,3185,28340,"timing and layout groups pass (setup +1.4 ps at eng6_rsp_ready; drop 0.91%); function, logic, project and decks not run; area is the top's own cells"
signoff,pbf_slice,8172ff5-dirty,-91,-3126,11,,0,8127,13621,second whole run; ring chain ends on held[11]; bare inputs buffered in the ECO; route re-run closes one short; fails slack and ring_out_valid without a buffer
signoff,pbf_slice,8172ff5-dirty,-91,-3126,11,,0,8127,13622,third whole run; every port buffered; fails only slack on the handshake loop and record
signoff,pbf_slice,8172ff5-dirty,-69,-1407,-1,,0,8125,13603,fourth whole run; delay cells taken off the failing grant paths; hold missed by 1.2 ps at ff
eco,pbf_slice,8172ff5-dirty,-82,-2966,6,0,0,8177,13206,delay cells off the failing paths; hold margin 3 ps on extracted wires; 365 nets routed again
signoff,pbf_slice,8172ff5-dirty,-78,-2544,4,,0,8101,13198,fifth whole run; 26 checks pass; slack open on the handshake loop (ss; tt; select outputs) and record open; IR 0.26%; SRAM clock 48 ps ahead
flat,pbf,7f31bd2,14,,,,,,,flat timing of both routed levels at SS; core_clk paths only; slice crossings not yet excepted per instance
flat,pbf,7505144-dirty,14,0,4,,,,,flat timing at SS and FF with the slices' crossing exceptions in every instance; every path group meets; see runs/flat_timing_2.rst
signoff,pbf_slice,20e3203,3,0,9,,0,8085,12636,first whole run at the freeze RTL with 0.216 um supply straps; SIGNOFF PASS 27 checks; straps changed after the top's DRC
signoff,pbf_slice,fa3cebc,9,0,11,,0,8084,12593,whole run at the freeze RTL; SIGNOFF PASS 27 checks; IR 0.18%; SRAM clock 43 ps ahead; see runs/route_slice_4.rst
signoff,pbf,fa3cebc,39,0,14,,0,3214,28491,whole run; SIGNOFF PASS 29 checks; IR 1.40% with the slices' own power; area is the top's own cells; see runs/route_top_3.rst
flat,pbf,fa3cebc,54,0,11,,,,,flat timing of both signed-off levels at SS and FF; see runs/flat_timing_3.rst
signoff,pbf_slice,a9729c1,9,0,11,,0,8084,12593,make signoff from a clean checkout with --record; SIGNOFF PASS 27 checks; figures equal to the record; see runs/signoff_clean_1.rst
signoff,pbf,a9729c1,39,0,14,,0,3214,28491,make signoff from a clean checkout with --record; SIGNOFF PASS 28 checks (lock not applicable in the clone); see runs/signoff_clean_1.rst
signoff,pbf_slice,3d51fe2,9,0,11,,0,8084,12593,make signoff from a clean checkout with --release; SIGNOFF PASS 29 checks; record 18 of 18; see runs/signoff_clean_1.rst
signoff,pbf,3d51fe2,39,0,14,,0,3214,28491,make signoff from a clean checkout with --release; SIGNOFF PASS 30 checks; die-edge rows trimmed; record 17 of 17; see runs/signoff_clean_1.rst
flat,pbf,3d51fe2,54,0,11,,,,,flat timing in func and shift at SS TT and FF in the clean-checkout build; see runs/flat_timing_4.rst
route,pbf_slice,1f26e9e,-17,,9,,,,,ring node's change with the flow unchanged; router's timer after the ECO; select outputs miss (launch clocked 50 ps after the reference); see runs/route_slice_5.rst
route,pbf_slice,a760a75,4,0,8,,,,,select registers on clock leaves of their own; router's timer after the ECO; see runs/route_slice_5.rst
signoff,pbf_slice,a44d1d5,3,0,10,,0,2490,12966,whole run with --record after the ring node's change; SIGNOFF PASS 28 checks; see runs/route_slice_5.rst
route,pbf,a44d1d5,6,0,10,,,,,top on the new slice views; router's timer after the ECO; the sign-off run then failed electrical (3 slews over 320 ps); see runs/route_top_4.rst
route,pbf,e636599,6,0,10,,,,,ECO rounds on slew; the sign-off run then failed clocks (16 clock pins at 60.5 ps at TT); see runs/route_top_4.rst
signoff,pbf,568b6ee,5,0,8,,0,2963,24665,whole run with --record on the twin clock leaf; SIGNOFF PASS 29 checks; see runs/route_top_4.rst
flat,pbf,568b6ee,21,0,9,,,,,flat timing in func and shift at SS TT and FF; see runs/flat_timing_5.rst
signoff,pbf_slice,51b89ad,3,0,10,,0,2490,12966,make signoff from a clean checkout with --release; SIGNOFF PASS 29 checks; record 18 of 18; release 1.0; see runs/signoff_clean_2.rst
signoff,pbf,51b89ad,5,0,8,,0,2963,24665,make signoff from a clean checkout with --release; SIGNOFF PASS 30 checks; record 17 of 17; release 1.0; see runs/signoff_clean_2.rst
crosstalk,pbf_slice,51b89ad,-204,,-14,,,,,coupled timing of the release layout by the router's model; listed as open; see runs/crosstalk_4.rst
crosstalk,pbf,51b89ad,-238,,-32,,,,,coupled timing of the release layout by the router's model; listed as open; see runs/crosstalk_4.rst
crosstalk,flat,51b89ad,-225,,-27,,,,,coupled timing of both release layouts flat; listed as open; see runs/crosstalk_4.rst
global_route,pbf_slice,0e10a11,-3167,,,5198,,,,coupled attempt 1: coupled timing from placement; overflow; see runs/crosstalk_5.rst
eco,pbf_slice,84c7b83,-199,,3,,,,,coupled attempt 2: routed repair on coupled timing on the release layout; router's figures; see runs/crosstalk_5.rst
detail_route,pbf_slice,1a6980f,,,,,2218,,,coupled attempt 3: SRAM fan-out by channel without repair of limits at global route; see runs/crosstalk_5.rst
eco,pbf_slice,1a6980f,-596,-21390,4,,0,8495,,coupled attempt 4 as committed; router's coupled figures; see runs/crosstalk_5.rst
global_route,pbf,0e10a11,-376,,-51,overflow,,,,coupled attempt 1: coupled timing and noise repair from placement; 17335 buffers; see runs/crosstalk_5.rst
eco,pbf,84c7b83,-242,,1,,,,,coupled attempt 2: routed repair on coupled timing on the release layout; router's figures; see runs/crosstalk_5.rst
eco,pbf,49ddf93,-71,,3,0,0,,,coupled attempt 3; router's coupled figures; plain sign-off setup -11.8 ps at eng3_rsp_ready; see runs/crosstalk_5.rst
eco,pbf,c9deda1,-137,,-45,0,0,,,coupled attempt 4; router's coupled figures; plain sign-off setup +0.7 ps and hold +11.8 ps; see runs/crosstalk_5.rst
eco,pbf,e6f610a,-274,,0,,0,,,coupled attempt 5: hold repair alone on coupled timing on the release layout; 1255 hold cells; router's figures; plain setup +5.0 ps by the router; see runs/crosstalk_5.rst
signoff,pbf_slice,64bc890,3,0,10,,0,2490,12966,make signoff from a clean checkout with --release; SIGNOFF PASS 29 checks; record 18 of 18; release 1.1; layout byte for byte release 1.0's; coupled check nine listed misses open; see runs/signoff_clean_3.rst
signoff,pbf,64bc890,5,0,8,,0,2963,24665,make signoff from a clean checkout with --release; SIGNOFF PASS 30 checks; record 17 of 17; release 1.1; layout byte for byte release 1.0's; see runs/signoff_clean_3.rst
signoff,pbf_slice,a23841c,3,0,10,,0,2490,12966,slice sign-off with --release after its bench took core_reset_gap in run 11 as at the top; SIGNOFF PASS 29 checks; record 18 of 18; gatesim 24 of 24; mutants 29 of 30 and 20 of 20; see runs/signoff_slice_1.rst
