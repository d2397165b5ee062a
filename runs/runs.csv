run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank_first_pass,2026-12-20,bank,place,73.3,0,,,,8821,ideal clocks at SS; 14854 cells; 53.9%
bank_first_pass,2026-12-20,bank,cts,61.4,0,15.0,,,9047,SRAM clocks on leaf net: 3554 hold buffers; own BUFx12 two levels up: 2079; insertion 201.8 ps mean at SS
bank_first_pass,2026-12-20,bank,grt,32.3,0,15.0,0,,9052,first run; worst hold at FF; 69 hold buffers more; 15.3% of tracks
bank_first_pass,2026-12-20,bank,final,6.3,0,10.4,0,0,9052,first run; extracted with SPEF per corner; worst path acknowledge_index[0] decode; 55.4%
bank_first_pass,2026-12-20,bank,signoff,6.3,0,11.2,,,9052,first run; signoff timing at SS and FF
top_placed_timing,2026-12-20,top,place,-176.9,-11478.8,,,,,before: 251 failing endpoints; ideal clocks at SS; 18959 cells; 70.5%
top_placed_timing,2026-12-20,top,place,-105.1,-1535.8,,,,,after: 40 failing endpoints; done queue count loop worst; south scan_in -49.7; 18307 cells; 70.4%
bank_first_pass,2026-12-20,bank,grt,48.4,0,15.0,0,,9052,second run: SETUP_SLACK_MARGIN 40 upsized _16083_ to AND2x4
bank_first_pass,2026-12-20,bank,final,39.1,0,10.5,0,0,9052,second run; handed off; worst path complete_index[1] to completion.dropped
bank_first_pass,2026-12-20,bank,signoff,39.1,0,10.5,,0,9052,second run; 27 checks pass; record still holds the first run's setup slack
top_placed_timing,2026-12-20,top,place,-36.1,-1149.7,,,,,pass 5: done count at the spine centre and the south banks' test ports on the south edge; 56 failing endpoints; drain skid out_data worst; 18202 cells; 70.4%
top_first_pass,2026-12-20,top,cts,20.5,0,9.7,,,,first tree: root at the trunk's end beside the sensor; bank gates on it; balance spine mean 497.4 ps against banks 495.9 to 501.0 ps; 1072 hold buffers
top_first_pass,2026-12-20,top,grt,20.8,0,10.1,0,,,no overflow (18.3% of tracks); spine mean 509.5 ps; banks 509.6 to 516.3 ps; setup at SS and hold at FF
top_first_pass,2026-12-20,top,route,,,,0,0,,detailed route clean after 8 iterations in 58 min (6830 after the first)
top_first_pass,2026-12-20,top,final,-17.6,-102.1,0.3,0,0,,extracted; bank 3 rsp_valid to the return mux at the centre; spine mean 450.2 ps against banks 473.1 to 493.2 ps; 20093 cells
top_first_pass,2026-12-20,top,signoff,-17.6,-102.1,2.5,,,,top-base: scan_en unbuffered (3955 pins over slew); reset stages 233 ps clock slew; VDD drop 3.41% then 2.14% with pads fed at three points a strap
top_first_pass,2026-12-20,both,flat,-23.1,-272.1,-13.1,,,,flat timing on top-base with each level's SPEF; 87 hold endpoints at bank inputs at FF; hop skew 106.6 ps at SS
top_first_pass,2026-12-20,top,eco,,,,,,,eco run 4 stopped in detailed route on DRT-1231 (u_return_mux.mc_rsp_data[107] SI without access point); run 5 reroutes the neighbours too
top_first_pass,2026-12-20,top,eco,-58.1,-146.3,5.6,0,0,,eco run 5: no routing violation; return mux and scan_en mended; the moved reset stages miss setup (5 endpoints) and 35 pins over slew; signoff --only slack electrical clocks (top-eco-timing)
top_second_pass,2026-12-21,top,cts,20.4,0,10.0,,,,M8/M9 2 um at 6 um and M7 pair over each bank centre; three BUFx12 to each bank clock pin; scan_en free in the flow; 1154 hold buffers; spine mean 486.5 ps against banks 475.5 to 479.1 ps
top_second_pass,2026-12-21,top,grt,20.3,0,10.0,0,,,18.3% of tracks; spine mean 509.7 ps against banks 488.5 to 489.3 ps
top_second_pass,2026-12-21,top,final,-22.2,-84.7,2.1,0,0,,extracted; ingest skid out_valid to bank 0 gate hold counter; signoff --only slack electrical clocks (top2-base-timing): -22.2 ps setup 7 endpoints; hold -0.2 ps FF; 0 pins over slew; 2 clock pins at 92.5 ps TT
top_second_pass,2026-12-21,top,eco,-239.9,-1831.1,5.0,0,0,,eco run 6: no dont_use list in the ECO session; 60 HB1xp67 slew buffers whose nets had no parasitics
top_second_pass,2026-12-21,top,eco,,,,,,,eco run 7: stopped in setup repair on RSZ-0074 (rebuffering _15468_/Y)
top_second_pass,2026-12-21,top,eco,24.4,0,5.7,0,0,,eco run 8: sizing and threshold swaps only (36 cells); 9 clock pins to their nearest leaf buffer; 5 hold buffers; 1061 nets rerouted; signoff --only (top2-eco-timing): hold -0.25 ps FF on one endpoint
top_second_pass,2026-12-21,both,flat,5.8,0,4.1,,,,flat timing on eco run 8 (top2-eco): functional mode met; hop skew 36.4 ps at SS; shift mode setup -4946.8 ps at SS on scan_en's buffer chain; hold -0.3 ps FF in shift
third_pass,2026-12-21,bank,place,,,,,,8832,scan_en tree of 147 buffers (128 BUFx4 and 19 BUFx12) in place of repair_design's chain; outline 79.218 x 220.32 um; 53.1% placed
third_pass,2026-12-21,bank,cts,43.1,0,15.1,,,,hold repair with HB4xp67 and the SRAM clocks fed three levels above the leaves; 709 hold cells in the tree-stage trial at the old outline against 2079 BUFx2
third_pass,2026-12-21,bank,grt,46.8,0,15.0,0,,,14.6% of tracks
third_pass,2026-12-21,bank,final,43.4,0,10.7,0,0,8980,extracted; 662 HB4xp67 and 79 BUFx2 hold cells; 54.0% routed; detailed route 32 min; scan_en 257 to 308 ps after the pin at SS
third_pass,2026-12-21,top,place,,,,,,,five spine clock gates in the RTL; scan_en tree of 147 buffers over 3938 loads; die 222.48 x 470.88 um from the wider bank
third_pass,2026-12-21,top,cts,-6.7,-9.7,10.1,,,,tree builder took the spine gates as macro sinks and left them near their registers; spine 484.7 to 571.4 ps against banks 488.9 to 492.2 ps; worst scan_in ports to the north banks
third_pass,2026-12-21,top,grt,4.4,0,10.0,0,,,19.4% of tracks; gated groups 509.1 to 527.9 ps against 524.5 ps free
third_pass,2026-12-21,top,final,22.7,0,-1.2,0,0,,extracted; detailed route 47 min; one hold endpoint at FF
third_pass,2026-12-21,top,eco,3.7,0,5.1,0,0,,one BUFx4 ahead of the spine kept (difference 15.0 to -8.4 ps); 4957 nets rerouted in 35 min; FLW-0965 found no net without wire or guides; sign-off --only slack (top3-eco-timing) +6.0 ps setup and +4.3 ps hold
third_pass,2026-12-21,both,flat,-119.5,-2663.3,7.1,,,,flat timing top3-eco-b: 55 bank inputs at SS behind HB4xp67 cells fed through 840 ps slews; hop skew 58.6 ps; shift mode met at both corners (+221.7 ps setup SS, +8.8 ps hold FF)
third_pass,2026-12-21,bank,signoff,43.4,0,12.1,,0,,whole run wsb_bank: SIGNOFF PASS, 28 passed; drop 0.28%; 26 of 30 and 20 of 20 mutants; recorded
third_pass,2026-12-21,top,signoff,6.0,0,4.3,,0,,whole run wsb_top: SIGNOFF PASS, 30 passed; VDD 0.87% VSS 0.94% VDD_TS 0.21%; 27 of 30 and 20 of 20 mutants; recorded
third_pass,2026-12-21,top,idle,,,,,,,idle 3.413 of 51.199 mW at SS, 6.7% of full load (top3-eco)
fourth_pass,2026-12-21,bank,cts,-11.8,-38.7,15.1,,,,make signoff from a clean checkout; first hold cell behind the input buffer; inputs timed at 150 ps of slew for setup
fourth_pass,2026-12-21,bank,grt,47.6,0,15.0,0,,,14.6% of tracks
fourth_pass,2026-12-21,bank,final,35.0,0,6.9,0,0,,extracted; detailed route 27 min; 53.9% routed (bank floorplan check)
fourth_pass,2026-12-21,bank,signoff,35.0,0,9.0,,0,,whole run wsb_bank --record: SIGNOFF PASS, 27 passed; drop 0.28%; 26 of 30 and 20 of 20 mutants
fourth_pass,2026-12-21,top,cts,7.1,0,9.6,,,,hop leaf trim: spine hop registers 504.9 to 526.7 ps, banks 514.5 to 516.8 ps at SS
fourth_pass,2026-12-21,top,grt,-4.0,-4.0,8.4,0,,,19.4% of tracks; 26 slew violations repaired; spine hop registers 528.3 to 553.1 ps, banks 527.3 to 533.4 ps
fourth_pass,2026-12-21,top,final,-13.6,-13.6,1.1,0,0,,extracted; detailed route 57 min; spine hop registers 466.2 to 508.8 ps, banks 487.4 to 496.4 ps
fourth_pass,2026-12-21,top,eco,0.4,0,8.4,0,0,,7506 nets rerouted in 49 min; sign-off figure checks (wsb_top --record) +4.6 ps setup and +8.2 ps hold
fourth_pass,2026-12-21,both,flat,4.4,0,-1.0,,,,flat timing signoff: functional met (+4.4 ps setup SS at u_bank1, +8.4 ps hold FF); hop skew 37.2 ps; shift setup +222.3 ps SS; shift hold -1.0 ps FF at mc_drn_old[110]
fourth_pass,2026-12-21,top,idle,,,,,,,idle 3.703 of 53.123 mW at SS, 7.0% of full load
top10-cts,2026-12-21,top,cts,,,,,,,release 1.0 rebuilt from 099fc5a; hop split with the bank's timing model (make top-hops): ingest -186.8 ps outside at SS; drain out -166.7; staged -75.1
top10-final,2026-12-21,top,final,,,,0,,,release 1.0 rebuilt from 099fc5a and routed; ECO not run; hop split: ingest -116.5 ps; drain in -104.9; drain out -164.9; tag -61.0; staged -61.9; hop registers 280 to 420 um from the pins they miss
top10-budgets,2026-12-21,both,flat,,,,,,,flat_budgets.py on top10-final with sign-off's extraction: FAIL with 12 split slacks below 0 (ingest -142.7; drain out -144.9; rst_n hold -13.5 at FF)
top5-trial,2026-12-21,top,grt,9.4,0,7.6,0,,,bank-pair RTL with the first hop placement script; 18.5% of tracks; hop split: ingest -10.0; drain in +0.3; drain out -168.9 (pair valid register left in the south half); hop registers' clock 528.9 to 594.8 ps at SS
clean-0d9a166,2026-12-21,bank,final,,,,,,,clean make signoff from 0d9a166: bank rebuilt and wsb_bank SIGNOFF PASS (28 passed) with the chains' shift budget binding; runs/signoff.csv unchanged; stopped at the top's global route for the causes in runs/top5_diagnosis.rst
top5-b,2026-12-21,top,grt,-59.8,-1048.0,-6.3,0,,,second placement script with buffer removal; 19.6% of tracks; grt 45 min (38 in hold repair); worst setup from returned_ack_ok[1] moved to bank 1's pin
top5-c,2026-12-21,top,cts,,,,,,,48 ps more hold uncertainty at the capture registers: RSZ-0060 after 6242 hold buffers at notice_full_south/SI
top5-c2,2026-12-21,top,grt,-48.8,-439.9,-41.5,0,,,pair registers only; grt without hold repair in 16 min; hop split at grt: every group's outside setup met but drain out -11.5 ps (rsp_valid to 288 data gates); worst setup notice_valid_north to the tag error counter
top5-b-final,2026-12-21,top,final,,,,0,,,routed and extracted before the ECO; ECO stopped at the reroute of 32118 nets; flat_budgets (top5-b-budgets) FAIL with 8 split slacks below 0: outside setup ingest +29.1; drain in -5.1; drain out -54.8; tag +355.1; staged +344.2; outside hold of outputs -10.9 before the ECO
top6-firm,2026-12-22,top,gpl,,,,,,,hop registers and their gates FIRM at their pin means before global placement: overflow stuck at 0.178 and penalty diverging (1e18 at iteration 1720); stopped
top6-legalise,2026-12-22,top,gpl,,,,,,,whole design legalised ahead of global placement to unstack the FIRM cells: detailed_placement over 6 minutes; stopped
top6-place,2026-12-22,top,place,,,,,,,hop registers alone FIRM on free sites (1892; enable registers included): global placement converged at iteration 415 in 4 min 35 s
top6-eco-count,2026-12-22,top,eco,,,,,,,ECO script on top5-b's routed database stopped before the reroute: 3444 cells new or moved; 33251 locked; 12054 nets to reroute against 32118; root balance -7.1 ps with four buffer sizes against -11.9 with BUFx4
clean-1.1-grt,2026-12-22,top,grt,0.6,0,-40.4,0,,,clean make signoff of release 1.1 at global route (hold left to the ECO); tree stage 4231 hold buffers and 1253 capture pads; hop split: outside setup met in every group by 130.7 ps or more; outside hold of outputs -39.1 ps on the estimate
clean-1.1,2026-12-22,bank,final,28.3,0,-14.2,,,,clean make signoff of release 1.1: wsb_bank SIGNOFF FAIL (26 passed; slack: hold scan_in[2] to its chain head -14.2 ps at SS and -10.1 at FF; gatesim: final/test=latency on the bank data assertion at the closing shift)
bank-gatesim-fix,2026-12-22,bank,final,,,,,,,signoff --only gatesim on clean-1.1's bank with the assertion standing aside from a shift: 22 of 22 passed
bank-b,2026-12-22,bank,cts,,,-3.3,,,,last hold pass at 10 ps of setup margin: tree stage hold -3.1 ps SS and -3.3 FF; stopped in routing
bank-c,2026-12-22,bank,grt,29.3,0,-7.2,,,,and chain inputs timed from a BUFx2: tree stage hold +1.6 ps FF; global route -7.2 ps FF at scan_in[2]; stopped in routing
clean-1.1-final,2026-12-22,top,final,-46.2,-170.0,-36.8,0,,,routed (59 min) and extracted before the ECO; hop leaves 514.2 to 629.2 ps at SS against 524.6 to 549.5 at the tree stage
clean-1.1-eco,2026-12-22,top,eco,,,,,,,ECO: 469 trim buffers; root balance -0.3 ps; 1714 capture pads; 2710 hold buffers; 5175 cells changed; 17475 nets rerouted (first pass 25 min; 15895 then 627 violations)
bank-d,2026-12-22,bank,final,17.9,0,4.9,,,,chain inputs from a BUFx2; 20 ps more hold at the chain heads; last hold pass at 10 ps of setup margin; with the release RTL: wsb_bank SIGNOFF PASS (28 passed; least setup scan_in[3] +17.9 ps at SS)
clean-1.1-eco2,2026-12-22,top,eco,,,,,0,,ECO again on clean-1.1's routed top with a free site beside each new or resized cell: 17209 nets rerouted in 53.6 min with 0 violations; final report and sign-off not run
clean-1.1b,2026-12-22,bank,final,17.9,0,4.9,0,0,17453,make signoff on main at 8665497 from an empty build: bank to GDS and views in 17 min; wsb_bank SIGNOFF PASS (28 passed) with the final bench; least setup scan_in[3]
clean-1.1b-grt,2026-12-22,top,grt,-20.5,-243.8,-43.6,0,,,register port reset repair and shift constraints; hold left to the ECO; worst setup u_return_mux.notice_err_north to the staged queue store
clean-1.1b-final,2026-12-22,top,final,-79.4,-2159.2,-55.4,0,,,detailed route 25.9 min; extracted before the ECO; 106 of 124 missing endpoints from the north notice registers into the staged queue (store clocked 511.1 ps against hop registers 582.2 to 686.4)
clean-1.1b-eco,2026-12-22,top,eco,-162.7,-34967.4,-144.6,0,0,,ECO with the extracted root balance and leaf trim: banks 86 to 96 ps late once extracted; chain ports miss (bank0 to scan_out[1] setup; scan_in[7] into bank1 hold at SS)
clean-1.1b-eco2,2026-12-22,top,eco,,,,,,,ECO without the clock balance: swaps took setup to -21.3 ps by estimate; 2699 hold buffers; 10940 nets; stopped with DRT-1231 at u_ingest_steer.u_skid.skid_data[189] SI in the third iteration
clean-1.1b-eco3,2026-12-22,top,eco,,,,,,,the same with a retry on DRT-1231; stopped with FLW-0969 (the pin's escaped name was stripped)
clean-1.1b-eco4,2026-12-22,top,eco,-82.1,-1234.2,-15.6,0,0,104761,retry destroyed the wires of 99 nets around the pin and routed clean; wsb_top SIGNOFF FAIL: setup -82.1 ps func SS (skid_valid to u_bank_gate2.hold_count); shift met (setup +151.2 SS; hold +2.9 FF); clock slew 249 ps on 12 pins; port skew 72.5 ps; IR VSS 2.12%
top-1.1c-cts,2026-12-23,top,cts,19.4,0,8.5,,,,every spine register balanced at the tree stage (groups 608.6 to 611.5 ps at SS by M3 estimate); 7597 hold buffers with the repair's ceiling at 40%
top-1.1c-grt,2026-12-23,top,grt,12.8,0,-26.1,0,,,balanced again on global route parasitics (616 BUFx2) ahead of the stock repair; hold margin -100 at this stage
top-1.1c-final,2026-12-23,top,final,-54.6,-431.9,-23.2,0,0,,routed and extracted (flow); detailed route 26 minutes
top-1.1c-eco,2026-12-23,top,eco,-78.0,,,0,646,,ECO slew repair with the flow's margins: 646 route violations left (V6 beside M7 straps); sign-off timing only (wsb_top-eco-margin): setup -78.0 ps at SS through ECO hold buffers; port skew clock slew data slew and drop met
top-1.1c-eco3,2026-12-23,top,eco,-23.2,-34.8,5.7,0,0,104761,no slew margins and hold repair keeping 20 ps of setup (950 hold buffers); wsb_top SIGNOFF FAIL 26 passed: setup -23.2 ps on 2 endpoints and data slew on 4 pins; port skew and clock slew and drop met (their stale open rows failed); DRC and LVS and function checks met
top-1.1c-eco4,2026-12-23,top,eco,,,,0,441,,drivers near the slew limit two sizes up; DRT-1231 at u_return_mux.mc_rsp_data[171] SI and 441 violations left after the retry
top-1.1d-A,2026-12-23,top,eco,7.7,0,4.9,0,0,104761,long wires near the slew limit split halfway (30 nets) and detailed route in its own session (clean in one attempt); sign-off wsb_top_ecoA on a copy: every check met but the stale data slew row; worst data slew 308.6 ps at SS; hop skew 45.7 ps
top-1.1d-B,2026-12-23,top,eco,7.0,0,3.8,0,0,104761,the same and 189 hop registers moved to leaves nearer their banks' edge; wsb_top SIGNOFF PASS 30 passed; shift setup +135.2 hold +3.8; port skew 30.8 ps; clock slew 53.3 ps; hop skew 43.3 ps; top model check FAIL on six chain inputs' hold
top-1.1d-C,2026-12-23,top,eco,-7.2,-7.2,3.6,0,0,104761,the same and clkmid_bankN resized (BUFx2 BUFx10 BUFx2 BUFx6f); hop skew 38.0 ps met; wsb_top SIGNOFF FAIL 29 passed: setup -7.2 ps at SS scan_in[0] to u_bank0/scan_in[0]; resize taken out (486578a)
clean-1.1c,2026-12-23,bank,final,32.5,0,11.1,0,0,17453,make signoff from an empty build at 9ec049a: chain ports without functional setup; scan_en free in shift mode with 6.0 ns; inputs 20 ps more hold in the flow; bank to GDS and views in 35 min; wsb_bank SIGNOFF PASS (28 passed); utilization 54.3%
clean-1.1c,2026-12-23,top,grt,-41.7,-94.3,-40.3,0,,,tree stage +5.3 ps hold at FF and -12.2 ps setup at SS after repair (7355 hold buffers); worst setup from u_reset_ctrl.bank_reset to u_staged_queue.popped
clean-1.1c,2026-12-23,top,final,-65.5,-1878.0,-30.6,0,0,,detailed route 65 min with the landing checks beside it; no violation
clean-1.1c,2026-12-23,top,eco,-8.5,-11.7,3.9,0,,104761,ECO: 36 long wires split; 256 hop registers moved; BUFx6f beside 8 bank chain inputs; 1126 hold buffers; route 52 min no violation; 11 LVT swaps; wsb_top sign-off: setup -8.5 ps at SS on 2 endpoints of the bank reset fanout (a chain of 20 buffers); crossings passed with the chains' static entry; hop skew 46.8 ps; hop split 3 misses on the spine side
