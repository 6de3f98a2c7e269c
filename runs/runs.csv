run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
fpc_port_r00,2026-12-24,fpc_port,place,-69.5,-4757.9,-6.7,,,,"first placement; rx_hi through three full adders; scan_out[1] -377.7 on the flow bound"
fpc_port_r01,2026-12-24,fpc_port,place,11.5,0.0,-9.6,,,,"full adder barred; flow constraints with false paths between receive clocks"
fpc_port_r02,2026-12-24,fpc_port,cts,21.6,0.0,14.9,,,5614,"register files on the register tree; ideal port delays removed before the post-tree read"
fpc_port_r03,2026-12-24,fpc_port,grt,,,,122398,,5614,"scan chains ordered by x within each column; 64% of the die over capacity"
fpc_port_r04,2026-12-24,fpc_port,route,,,,0,717,5824,"chain order fixed (HPWL 362605 to 143498 um); violations all at the register file pins"
fpc_port_r05,2026-12-24,fpc_port,finish,39.4,0.0,14.2,0,0,5790,"register file LEF copy with supply bars cut back from the pins; routed and streamed"
fpc_port_r06,2026-12-24,fpc_port,signoff,39.1,0.0,13.8,0,0,5790,"slack passes in all modes at SS/TT/FF; clock slew 68.5 ps at TT on 82 pins; scan_out without port buffers"
fpc_port_r07,2026-12-24,fpc_port,finish,40.8,0.0,11.0,0,0,5791,"buffers on scan_out[0] and scan_out[1]; not yet signed off"
top_r01,2026-12-24,fpc_top,place,-5178.3,-15528702.6,,,,,"inclusive region for the bank registers; their unnamed logic spread over the die; region dropped"
top_r02,2026-12-24,fpc_top,place,-177.5,-15234.6,-7.5,,,,"each bank's four SRAMs together; rows kept south of the keep-out; core_clk group (all groups -343.8)"
fpc_port_r08,2026-12-24,fpc_port,signoff,43.0,0.0,13.8,0,0,5816,"own leaf buffer for each register file; clock slew 28.7 ps at TT; timing, layout and logic groups pass"
top_r03,2026-12-24,fpc_top,grt,,,,16,,,"die 464 x 290 for a 62.66 um band; 10% layer adjustment at global route; density 0.50"
top_r04,2026-12-24,fpc_top,finish,-63.8,-5807.4,0.0,15,0,94313,"routed and streamed with the partition GDS; records miss at SS; area includes partitions and SRAMs"
fpc_port_r09,2026-12-24,fpc_port,signoff,43.0,0.0,13.8,0,0,5816,"whole sign-off of r08 with --record: SIGNOFF PASS, 27 checks passed"
top_r05,2026-12-24,fpc_top,finish,18.7,0.0,6.7,28,0,94373,"scan ports on scan_clk in every mode; record and status registers in regions by their pins; shift hold repaired; sign-off timing groups: SS setup +25.2, hold +6.7 (shift FF)"
fpc_port_r10,2026-12-24,fpc_port,signoff,30.6,0.0,14.2,0,0,5201,"reset synchronisers' scan bypass from kit cells; whole sign-off: SIGNOFF PASS, 27 checks passed"
top_r06,2026-12-24,fpc_top,signoff,13.2,0.0,5.6,0,0,94458,"reset bypass from kit cells; whole sign-off: 27 checks pass, mutants 25 of 30 and IR drop 6.0% listed as pending"
top_r06_route_trial,2026-12-24,fpc_top,signoff,43.2,0.0,5.7,,0,93156,"r06 placement and tree routed again with the route repair's noise cure off: 90 buffers at global route in place of 18,262, 95,549 cells; sign-off slack and electrical only (runs/top_cell_growth.rst)"
fpc_port_r11,2026-12-24,fpc_port,signoff,46.6,0.0,14.1,0,0,,"shift: core_clk at 10 ns, no core/receive exceptions; flow repairs hold on one scan_clk; held status fields bounded by one receive period; all layout and timing groups pass (IR 0.31%)"
fpc_port_r12,2026-12-25,fpc_port,signoff,79.5,0.0,13.7,0,0,,"st_req joins the held status bound; slack and electrical pass; the final make signoff (SIGNOFF PASS) rebuilt this layout"
top_r07,2026-12-24,fpc_top,signoff,-4.9,-4.9,4.8,47,0,,"own SRAM grid to M7, M8/M9 2 um every 10.8 um, noise cure off: IR 1.75% VDD, 1.68% VSS; one bank path, one slew pin and one crossing entry missed (runs/top_r07_ir.rst)"
top_r08,2026-12-24,fpc_top,signoff,41.2,0.0,8.9,85,0,,"15 ps setup and 15% slew margins; held status bound through the partition pins; slack, electrical and crossings pass; flat missed st_req by 20.7 ps"
top_r09,2026-12-24,fpc_top,signoff,18.4,0.0,4.3,,0,,"st_req joins the held bound; scan_out[16] met logic without a port buffer"
top_r10,2026-12-24,fpc_top,signoff,36.1,0.0,1.6,,0,,"scan_out port buffers; early sign-off: the bound through end pins matched no path"
top_r11,2026-12-25,fpc_top,signoff,14.8,0.0,7.9,,0,,"held bound ends at the partition pins: exceptions pass, flat 12 of 12; 2 pins over the slew limit"
top_r12,2026-12-25,fpc_top,finish,,,,,0,,"slew margin 35%: 9 pins over in the flow's final report; dropped"
top_r13,2026-12-25,fpc_top,finish,,,,,0,,"BUFx2 and BUFx3 barred: 21 pins over in the flow's final report; dropped"
top_r14,2026-12-25,fpc_top,signoff,15.0,0.0,7.9,,0,,"r11 with the slew ECO in the route stage: slack and electrical pass; the final make signoff rebuilt this layout"
release_port,2026-12-25,fpc_port,signoff,79.5,0.0,13.7,,0,8815.5,"make release of 4f6b12c in a clean clone: signoff --release PASS, 29 checks; layout equal to r12"
release_top,2026-12-25,fpc_top,signoff,15.0,0.0,7.9,,0,134560.0,"make release of 4f6b12c in a clean clone: signoff --release PASS, 30 checks; layout equal to r14"
port_1.1_t1,2026-12-25,fpc_port,grt,,,,,,,"chains by leaf after the tree, placement buffers not kept, margin 5 ps: 2,110 hold buffers; receive tree at the head of chain 0 timed on core_clk: scan_out[1] -866 ps setup"
port_1.1_t2,2026-12-25,fpc_port,finish,,,,,,,"chain order corrected, delay cells free for every step: 1,322 hold, 3,380 cells added"
port_1.1_t3,2026-12-25,fpc_port,finish,,,,,,,"hold repair to the margin alone: 795 hold, 2,772 added; port buffers became HB1xp67"
port_1.1_t4,2026-12-25,fpc_port,finish,,,,,,,"delay cells for hold only: 740 hold, 2,705 added"
port_1.1_t5,2026-12-25,fpc_port,signoff,83.6,0.0,11.0,,0,8815.5,"derived margin 14 ps: 814 hold, 2,779 added; whole sign-off passes but rebuilt (old views) and record"
top_1.1_t1,2026-12-25,fpc_top,grt,,,,1779,,,"chains by leaf, placement buffers not kept, margin 8 ps, release 1.0 views: 5,651 hold at global route"
top_1.1_t2,2026-12-25,fpc_top,grt,,,,,,,"delay cells free, views with scan_clk on its own pin: 2,629 hold, 83,284 cells at global route; detailed route stopped at 175 violations"
top_1.1_t3,2026-12-25,fpc_top,grt,,,,958,,,"margin 15 ps, hold to the margin alone: 1,913 hold; detailed route stopped at 7,974 violations after pass 4"
top_1.1_t4,2026-12-25,fpc_top,grt,,,,234,,,"placement buffers kept: 1,826 hold"
top_1.1_t5,2026-12-25,fpc_top,signoff,41.6,0.0,6.0,165,0,134560.0,"placement buffers over 50 ps of slack taken out after the tree, hold ECO after routing: 2,481 hold, 83,446 cells; sign-off slack, electrical, structure and crossings pass"
top_1.1_t6,2026-12-25,fpc_top,signoff,38.0,0.0,10.4,,0,134560.0,"first clean-clone run (f93485a) missed setup by 7.3 ps at u_bank1.s5_data[111] behind two delay cells; rerouted from its global route with the setup ECO after the hold ECO: slack and electrical pass"
record_port_1.1,2026-12-25,fpc_port,signoff,83.6,0.0,11.0,,0,8815.5,"make signoff of 5659b18 in a clean clone with --record: SIGNOFF PASS, 28 checks; 2,779 cells added, 814 hold buffers"
record_top_1.1,2026-12-25,fpc_top,signoff,13.0,0.0,10.4,,0,134560.0,"make signoff of 5659b18 in a clean clone with --record: SIGNOFF PASS, 29 checks; 83,012 cells, 2,334 hold buffers; project checks and 1.1 targets pass"
release_port_1.1,2026-12-25,fpc_port,signoff,83.6,0.0,11.0,,0,8815.5,"make release of 1174b9b in a clean clone: signoff --release PASS, 29 checks, record 18 of 18; layout equal to record_port_1.1"
release_top_1.1,2026-12-25,fpc_top,signoff,13.0,0.0,10.4,,0,134560.0,"make release of 1174b9b in a clean clone: signoff --release PASS, 30 checks, record 19 of 19; layout equal to record_top_1.1"
s1_port_1.2,2026-12-25,fpc_port,finish,27.4,0.0,,,,,"gated SRAMs, wrapper's ICGx2 on the net above the leaf: 160.9 ps slew at SS and 105.4 ps at TT on the SRAM clock pins, receive skew 64.1 ps at SS (flow extraction); then ICGx8DC: pins fixed, 60.0 ps at TT on the gates' clock inputs"
s1_top_1.2,2026-12-25,fpc_top,grt,25.5,,,,,,"one gcell edge over its tracks at the end of global routing; ICGx8DC gates on the net above the leaf; 3 slew violations; judged at global route only"
s2_port_1.2,2026-12-25,fpc_port,finish,79.4,0.0,,,,,"net above the gates' leaf driven by BUFx16f: 53.1 ps at TT on the gates' clock inputs, still the slowest clock pins"
s3_port_1.2,2026-12-25,fpc_port,finish,19.4,0.0,,,,,"each SRAM's gates on a buffer of their own two levels above the leaf, placed beside the SRAM: receive insertion 283.7 ps and skew 23.6 ps at SS, slowest clock pin 59.2 ps at SS on a leaf buffer"
s3_top_1.2,2026-12-25,fpc_top,grt,22.8,,,,,,"one gcell edge over its tracks at the end of global routing; the new buffers beside the SRAMs had input wires of up to 30 um: 204.2 ps slew at SS at sram_clock_buffer_2, core_clk skew 78.4 ps, bank RAM pins latest at FF"
s4_port_1.2,2026-12-25,fpc_port,finish,50.5,0.0,,,,,"the gates' buffer placed beside the buffer that it copies: receive insertion 281.8 ps and skew 22.1 ps at SS; views of this build committed"
s4_top_1.2,2026-12-25,fpc_top,grt,-7.5,,,,,,"one gcell edge over its tracks at the end of global routing; core_clk insertion 395.3 ps and skew 60.8 ps at SS on placement estimates; worst path in the crossbar (held_tag), left to the route stage's repair"
s4_top_1.2_route,2026-12-25,fpc_top,route,,,,,4,,"route stage of s4: the main route closed, the slew ECO's incremental routes left four shorts at the south-west corner of u_port1 (global route: 29 wires on 26 tracks there); finish stopped on the shorts. The same in the first clean-clone make signoff of d12baf8"
tC_top_1.2,2026-12-25,fpc_top,finish,21.1,0.0,,,0,,"noise cure off in the repair after the tree: 796 fewer buffers, routed clean; sign-off electrical failed (hold buffer outputs at 327 ps against 320, two ports without a buffer); not taken"
tA_top_1.2,2026-12-25,fpc_top,finish,2.7,0.0,,,0,,"soft placement blockage of 4 x 2.16 um at each partition corner on the band side: corner overflow gone, routed clean; sign-off setup -4.8 ps from rst_n to u_port3/rst_n (flow +2.7)"
tT2_top_1.2,2026-12-25,fpc_top,finish,-0.9,,,,0,,"tA with the route ECO's setup margin at 15 ps: the rst_n path got worse in the flow (-0.85 ps); not taken"
tT1_top_1.2,2026-12-25,fpc_top,finish,5.6,0.0,,,0,,"tA with the flow timing rst_n to the partitions' reset pins 30 ps tighter than sign-off: routed clean, flow +5.6 ps on the tighter bound"
step1_port_1.2,2026-12-25,fpc_port,signoff,53.8,0.0,8.9,,0,8815.5,"make signoff of 00f074c in a clean clone with --record: SIGNOFF PASS, 28 checks; 13.52 mW under test=b2b; 2,471 cells added, 725 hold buffers"
step1_top_1.2,2026-12-25,fpc_top,signoff,18.5,0.0,13.9,,0,134560.0,"make signoff of 00f074c in a clean clone with --record: SIGNOFF PASS, 29 checks; block 166.1 mW (162.9 mW without added macro power); 83,026 cells, 1,688 hold buffers; project checks, 1.1 targets and SRAM gate targets pass"
rec_port_1.2,2026-12-26,fpc_port,signoff,53.8,0.0,8.9,,0,8815.5,"whole partition sign-off with --record on the step 1 layout under the raised macro power (clone of 8848b25): SIGNOFF PASS, 28 checks; power_mw 17.32 mW under test=b2b; drop 0.23% and 0.24%"
rec_top_1.2,2026-12-26,fpc_top,signoff,,,,,,,"top power check with --record on the step 1 layout under the raised macro power: power_mw 238.11 mW with the partitions at 17.32 mW; an earlier check against a partial partition run counted the partitions at 0 mW (99.52 mW), not recorded"
rel_port_1.2,2026-12-26,fpc_port,signoff,53.8,0.0,8.9,,0,8815.5,"make release of 5b2e25e in a clean clone: SIGNOFF PASS under --release, 29 checks; drop 0.23% and 0.24% with 1.9 mW added to each register file; 17.32 mW under test=b2b"
rel_top_1.2,2026-12-26,fpc_top,signoff,18.5,0.0,13.9,,0,134560.0,"make release of 5b2e25e in a clean clone: SIGNOFF PASS under --release, 30 checks; drop 0.94% and 1.07% with the raised macro power; power_mw 238.11 mW, 162.9 mW without added power; release exit 0 after 8,543 s"
rel_top_1.2_placed,2026-12-26,fpc_top,place,-66.9,,,,,,"placed view of the release build (make fpc_top-timing STAGE=3_place): core_clk -66.9 ps against +18.5 ps routed, reset bounds -119.4 ps against +28.2 ps; misses the 5% aim"
rel_port_1.3,2026-12-26,fpc_port,signoff,36.3,0.0,8.9,,0,8815.5,"make release of 2ae1c95 in a clean clone (release 1.3, ECO partition): SIGNOFF PASS under --release, 31 checks; 152 cells added, 84 removed, 0 moved; repeated on the new machine with the same figures"
rel_top_1.3,2026-12-26,fpc_top,signoff,12.3,0.0,13.9,,0,134560.0,"make release of 2ae1c95 in a clean clone (release 1.3, ECO top): SIGNOFF PASS under --release, 31 checks; top layout unchanged; release exit 0 after 7,734 s, 11,216 s on the new machine"
eco_port_1.3.1_work,2026-12-27,fpc_port,signoff,34.0,0.0,8.9,,0,8815.5,"ECO partition with the failed replay rule, working build at 33deac1 and release 1.3's bench: SIGNOFF PASS, 31 checks, record 18 of 18; 156 cells added, 86 removed, 0 moved"
eco_top_1.3.1_work,2026-12-27,fpc_top,signoff,,,,,,,"ECO top on the same build: 20 checks passed through gatesim; power and ir could not read the partition's report, which was in another folder; stopped during mutants for the release run"
rel_port_1.3.1,2026-12-27,fpc_port,signoff,34.0,0.0,8.9,,0,8815.5,"make release of 55b4f00 in a clean clone: SIGNOFF PASS under --release, 31 checks, record 18 of 18; mutants 27 of 30 and 19 of 20; structure with the 25 unread st_wdata bits named one by one"
rel_top_1.3.1,2026-12-27,fpc_top,signoff,9.3,0.0,13.9,,0,134560.0,"make release of 55b4f00: SIGNOFF FAIL under --release, 30 passed, mutants 25 of 30 (survivor 6 in port 1's failed replay rule, not reached by the top bench); project checks and reports passed; release exit 1 after 14,988 s"
rel_top_1.3.1_rerun,2026-12-27,fpc_top,signoff,9.3,0.0,13.9,,0,134560.0,"signoff run --release of fpc_top_eco at 6b3d1c1 on the layouts of the release run of 55b4f00, with the top bench's failed replays: SIGNOFF PASS, 31 checks, record 19 of 19; mutants 26 of 30 and 17 of 20; 7,193 s"
