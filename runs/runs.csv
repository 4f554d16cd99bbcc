run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,notes
slice-00,2026-12-21,slice,place,0.083,0.000,-0.010,0,,5743,843.0,flow bring-up on a stand-in netlist of the slice ports and macros; every stage ran
slice-01,2026-12-21,slice,place,0.111,0.000,-0.011,0,,13167,2284.6,first placement of the slice RTL (13 files); outline 137.646 x 96.120 at 30.7%; clock port given a driver and early check derate dropped after the early sign-off check
slice-02,2026-12-21,slice,place,0.067,0.000,-0.011,0,,13287,2283.5,outline 126.846 x 88.020 at 43.0% with 10.8 um SRAM channel and 8.1 um middle band; 7.2% of the die over routable demand at the SRAM pin edges
slice-03,2026-12-21,slice,place,0.036,0.000,-0.011,0,,13245,2281.8,SRAM channel back to 14.04 and middle band 10.8; outline 126.846 x 90.720 at 40.3%; 6.5% of the die over routable demand
slice-04,2026-12-21,slice,place,0.078,0.000,-0.011,0,,13389,2292.9,same outline with placement density 0.5 (was 0.62); 4.7% of the die over routable demand; kept
slice-05,2026-12-21,slice,place,0.077,0.000,-0.011,0,,15099,2604.2,RTL with 48 tracker entries (13749 cells and 4115 registers in synthesis); same outline 126.846 x 90.720 now at 48.2% placed; 1.1% of the die over routable demand
slice-06,2026-12-21,slice,place,0.001,0.000,-0.011,0,,15314,2612.0,trial of the 52% outline 126.846 x 85.860 (middle band 5.4 um): 54.4% placed; 11.7% of the die over routable demand; rejected and slice-05 outline kept
slice-07,2026-12-21,slice,place,0.034,0.000,-0.011,0,,15328,2613.4,middle band 8.1 um: outline 126.846 x 88.020 at 51.6% placed (52.0% of rows by the floorplan check); 6.0% of the die over routable demand
slice-08,2026-12-21,slice,place,0.068,0.000,-0.012,0,,15284,2612.4,middle band 10.8 um with west strip 11.88 and east channel 7.02: outline 123.606 x 90.720 at 51.1% placed (51.5% of rows); 6.4% of the die over routable demand; kept
top-00,2026-12-21,top,place,0.080,0.000,-0.022,,,4410,852.9,flow bring-up on a stand-in slice abstract (85.104 x 160.128) and a trial netlist; power grid changed to M7 straps over the slices after stacked vias from M9 to M6 lost the M8 mesh there
top-01,2026-12-21,top,place,0.080,0.000,-0.023,0,,20003,3432.2,first top netlist (17111 cells) with the slice views of a 126.846 x 90.720 slice; die 325.836 x 186.912 at 36.9% of the spine rows; floorplan check failed on the staging files 44 um north of the die's middle
top-02,2026-12-21,top,place,0.094,0.000,-0.023,0,,19868,3428.1,zone SRAM lowered to 0.96 um and staging gaps to 1.92 um; floorplan check passes 24 of 24
top-03,2026-12-21,top,place,0.042,0.000,-0.023,0,,19785,3414.6,inclusive placement regions hold each station at its slice pins (mean 7 to 8 um from the edge against up to 31); WNS over three seeds 0.018 to 0.100 with regions and 0.029 to 0.126 without; kept
top-04,2026-12-21,top,check,,,,,,,,floorplan check on two damaged copies of the placed DEF: u_slice_ne moved 8 um north (channel 13.472 um) and an M3 wire in the keep-out; both fail with exit status 1
top-05,2026-12-21,top,place,-0.061,-0.112,-0.023,0,,19911,3430.1,slice views of a 123.606 x 90.720 slice; die 319.356 x 186.912; three paths into u_reg_port.dirty_total miss through a 14-stage ripple adder of the four slices' dirty counts; static drop estimate 0.85% on VDD and 0.91% on VSS with 40 mW a slice
top-06,2026-12-21,top,place,0.030,0.000,-0.023,0,,19603,3402.8,current top netlist (16969 cells); worst paths in u_zone_alloc.count; static drop estimate 1.72% on VDD and 1.85% on VSS at one clock gate on a row end beside the zone SRAM before the tree (0.54% at the slice pins)
top-07,2026-12-21,top,place,0.073,0.000,-0.023,0,,19917,3422.0,top netlist of 17174 cells; static drop estimate 1.50% on VDD and 1.44% on VSS at the same clock gate as top-06 (u_zone_alloc.u_array_gate.u_icg) before the tree; check passes 24 of 24
synth-01,2026-12-21,slice,synth,,,,,,13807,,trial synthesis at 16/32/48 tracker entries: 10301/12111/13807 cells; 48 taken as nearest to the 24000 estimate
slice-09,2026-12-21,slice,place,-0.004,-0.004,0.006,0,,15682,2644.6,east channel 6.48 um and a buffer at every port (365 BUFx3): outline 123.066 x 90.720 at 52.2% placed of 5065.2 um2 (ideal clocks); macros on the 0.048 um M4 track grid
slice-10,2026-12-21,slice,route,,,,0,0,,,tag register file pins: off-track macros stopped detailed routing (DRT-0073) and on-track ones left 1881 markers against their supply stripes; M5 kept off the open 0.1 um strip at each pin edge gives 0 markers
slice-11,2026-12-21,slice,final,0.056,0.000,0.009,0,0,17323,2829.4,clock tree bounded at 30 ps skew; macros clocked 46 to 64 ps early at SS by own buffers; chains reordered by clock; 1359 hold buffers with 13 ps margin on global routes; sign-off layout and timing checks pass with setup 0.068 and hold 0.007 ns
top-08,2026-12-21,top,final,0.093,0.000,0.008,0,0,24948,4500.1,first routed top on routed slice views: scan swap and 9 chains (8 through the top and 4 slices with 32 lockup latches and chain 8 of reg_clk flops); trunk to the die centre with 4 slice branches and the spine tree balanced to the slices' insertion; SRAMs clocked early; pins kept off M5 straps (62 router markers to 0); sign-off failed on 273 unbuffered ports and hold in shift mode (-0.192 ns on the register port)
top-09,2026-12-21,top,final,0.045,0.000,0.007,0,0,29680,4933.3,ports buffered; reg_clk tree levelled with its crossing partners on clk by 15 delay buffers; shift-mode hold repair with 60 ps more margin from clk to reg_clk; 7283 hold buffers; sign-off placement macros grid routing slack clocks electrical sdc constrained exceptions pass with setup 0.069 and hold 0.008 ns
signoff-01,2026-12-21,slice,signoff,0.068,0.000,0.007,0,0,17323,2829.4,whole sign-off of the routed slice at commit 3c2fe82: 26 checks pass; mutants 25 of 30 (open); record not yet written; IR 0.88%; power 79.8 mW
flat-01,2026-12-21,top,flat,0.046,0.000,-0.007,,,,,flat timing of wab_top with the four routed slices as netlists and parasitics at SS and FF; copies 56.5 ps setup and 9.0 ps hold; every slice port group within budget 1 (setup 507 ps or more outside scan); hold at FF -7.4 ps on host_req_data[116] because the top SDC's mean clk arrival takes in the slices' registers flat (21.4 ps earlier); pg_ outputs need a negative hold budget (-65 ps flat)
signoff-02,2026-12-21,slice,signoff,0.068,0.000,0.007,0,0,17323,2829.4,whole sign-off with the bench of af4772c: mutants 27 of 30 and 20 of 20 pass; only the record check fails
signoff-03,2026-12-21,top,signoff,0.048,0.000,-0.010,0,0,29680,4933.3,"whole sign-off of the routed top: 21 checks pass; equiv/rtl (slice scan_in), structure, crossings, IR 4.38% on VSS, shift hold -10 ps, levels and record fail"
signoff-04,2026-12-21,slice,signoff,0.068,0.000,0.007,0,0,17323,2829.4,whole sign-off with --record at 78aac80: SIGNOFF PASS
top-10,2026-12-21,top,final,0.060,0.000,0.009,0,0,30185,4982.1,acknowledge synchronizer fed by its own flop; stitch drops 19 undriven placement buffers; structure crossings equiv and rtl pass; hold in shift mode -31.6 ps at FF on 75 endpoints at sign-off
top-11,2026-12-21,top,final,0.046,0.000,0.008,0,0,30633,5022.5,shift hold margin 80 ps from reg_clk to clk: still -30.4 ps at FF; the route stage's func setup repair removes the shift hold buffers (7 on reg_wdata[12] after the tree and none after routing)
top-12,2026-12-21,top,final,-0.008,-0.008,0.006,0,0,27255,4780.0,shift hold buffers kept dont_touch at 40 ps margin; spine balanced to the slices' mean register arrival (286.6 ps SS and 149.4 ps FF); register read path reg_addr[11] to u_reg_port.read_data[31] misses setup by 7.5 ps; flat clock balance passes
top-13,2026-12-21,top,final,0.047,0.000,0.007,0,0,27018,4756.2,shift hold margin 20 ps; 4833 hold buffers; sign-off slack passes in func and shift at SS TT and FF; flat clock balance passes
flat-02,2026-12-21,top,flat,0.047,0.000,-0.005,,,,,flat timing and clock arrival of top-13 with the slice of signoff-04; every slice port group within budget 1; copies 3.8 to 7.7 ps (SS) and 15.6 to 18.3 ps (FF) early against the top's mean register arrival; design hold -4.5 ps at FF on scan_in[4] from the flat mean arrival
signoff-05,2026-12-21,top,signoff,0.057,0.000,0.006,0,0,27018,4756.2,whole sign-off with --record of top-13 at 564bbba: 27 checks pass; ir open as a tool row (4.38% on VSS from the point load of each slice pin; own check 1.237%); levels failed since the slice's run predates the register port change
signoff-06,2026-12-21,slice,signoff,0.068,0.000,0.007,0,0,17323,2829.4,whole sign-off with --record of the unchanged slice at 564bbba: SIGNOFF PASS with the figures of signoff-04
ir-01,2026-12-21,top,ir,,,,,,,,own static drop check of top-13 with each slice's current spread along its M6 pins at the M5 pitch and the power of signoff-05: VDD 1.074% and VSS 1.237% at a stage register file; unspread on the top-09 layout it gives the command's 1.45% and 4.38%; fails with a slice's M7 straps removed or VSS fed from one strap
check-02,2026-12-21,both,check,,,,,,,,"floorplan check on routed DEFs: top of top-09 passes 24 of 24 (2 min 15 s); routed slice passes 9 of 10 and fails utilization at 56.3% with the tree and route-stage hold buffers; routed top copies with u_slice_ne moved 8 um north, an M3 wire in the keep-out, or a via in the keep-out and on M8 fail"
signoff-07,2026-12-21,top,signoff,0.057,0.000,0.006,0,0,27018,4756.2,whole sign-off with --record of top-13 at 7f22736 after signoff-06: SIGNOFF OPEN with 28 checks passing; only ir open as the tool row; figures equal to signoff-05
signoff-08,2026-12-21,slice,signoff,0.068,0.000,0.007,0,0,17323,2829.4,whole sign-off with --record at 182b9b4 with the bench's nomination case: SIGNOFF PASS; mutants 28 of 30 and 20 of 20
signoff-09,2026-12-21,top,signoff,0.057,0.000,0.006,0,0,27018,4756.2,whole sign-off with --record at 182b9b4 after signoff-08: SIGNOFF OPEN with 28 checks passing and only the ir tool row open; mutants 29 of 30 and 20 of 20
ci-05,2026-12-21,both,ci,,,,,,,,clean clone of a868383 with an empty HOME: .ci/run gives ci: 4 passed 0 failed in 26 min 12 s beside a whole top sign-off
flat-03,2026-12-21,top,flat,0.047,0.000,0.006,,,,,flat timing of top-13 with the slice of slice-11 in func and shift (setup SS and hold FF) for every slice port of each copy and every top port; top port delays counted from the spine's own mean clock arrival (435.1 ps SS and 249.8 ps FF) so scan_in[4] holds 6.6 ps at FF; every slack non-negative; budget 1 optimistic on scan_in and scan_out setup and on the hold of pg_data sts_dirty_lines scan_out sts_init_done and pg_valid
top-14,2026-12-21,top,final,0.039,0.000,0.009,0,0,25650,4590.9,hold cost series top-14a to top-14e at 0dc71e2: input port gates on taps of their own 28 to 40 ps ahead of the mean; estimates by extraction rules; shift widening removed; hold buffers 4833 to 3594 and input port hold buffers 2950 to 1394
slice-12,2026-12-21,slice,final,0.039,0.000,0.010,0,0,17291,2839.7,budget 2 at bc77a7c with estimates by extraction rules; 14031 cells synthesized; 52.2% after placement; sign-off slack and electrical pass (so_slice_b2)
top-15,2026-12-21,top,final,0.063,0.000,0.008,0,0,24917,4524.8,top on the slice views of slice-12; 2801 hold buffers
flat-04,2026-12-21,top,flat,0.039,0.000,0.004,,,,,flat timing of top-15 with slice-12 under budget 2 in func and shift: every figure non-negative; slice ports setup 84.9 and hold 21.9 ps; top ports setup 65.2 and hold 12.3 ps in func and 4.2 ps hold in shift; flat-clock PASS (copies -11.3 to +2.6 ps)
top-16,2026-12-21,top,final,0.064,0.000,0.007,0,0,27873,4774.6,power grid at a84c2c3 with VSS and VDD strap pairs over the middle of every slice supply pin: M7 and M8 in the slices' own grid and M9 pairs at 10.845 um with the spine's M7 under them; 5548 hold buffers (flow of a84c2c3 before top-14); floorplan check 24 of 24
ir-02,2026-12-21,top,ir,,,,,,,,the command's ir check of top-16 with each slice at 79.8 mW of signoff-08: VDD 1.060% and VSS 1.075% at the stage register files and the slices at 0.55% and 0.58%; on top-13 it read 1.448% and 4.382% at u_slice_nw and with M7 pairs alone 2.260% on VSS
ci-06,2026-12-21,both,ci,,,,,,,,clean clone of 29b5c4a with an empty HOME: .ci/run gives ci: 4 passed 0 failed in 18 min 2 s with the top synthesized on the placed slice's views and two other layout runs beside it
bench-01,2026-12-21,both,bench,,,,,,,,bench at dd63ea9: nomination case in every slice and an L3 row case; resets with transfers offered; mutants slice 29 of 30 and top 30 of 30 (control 20 of 20 each); survivor entry 26 nominated-mask bit stuck at 1
top-18,2026-12-21,top,final,0.050,0.000,0.010,0,0,25353,4562.9,new power grid with the spine balanced after the SRAM and port gate buffers at 3f6b75f; 3149 hold buffers; sign-off slack setup 0.049 and hold 0.002 (shift FF reg_write) and clocks and ir pass (so_top18)
signoff-10,2026-12-22,both,signoff,0.044,0.000,0.002,0,0,42644,7402.6,clean make signoff of dd63ea9 in 55 min: SIGNOFF PASS wab_slice (28 passed) and SIGNOFF PASS wab_top (29 passed) under budget 2 with --record; own checks pass; slice setup 0.044 hold 0.0095; top setup 0.049 hold 0.0018 (shift FF); IR 0.88% and 1.07%; mutants 29 of 30 and 30 of 30
flat-05,2026-12-22,top,flat,0.039,0.000,0.007,,,,,flat timing of signoff-10 under budget 2: all 705 figures non-negative; slice ports setup 63.5 and hold 20.9 ps; top ports setup 48.7 and hold 14.3 ps in func and 7.0 ps hold in shift; flat-clock PASS (copies +9.9 to +14.1 ps at SS and -4.1 to -1.6 ps at FF)
ci-07,2026-12-22,both,ci,,,,,,,,clean clone of 75a5418 with an empty HOME: .ci/run gives ci: 4 passed 0 failed in 17 min 45 s
handoff-sdc-01,2026-12-22,both,handoff,,,,,,,,"plain SDC views of signoff-10 (stages slice-sdc and top-sdc) timed from the hand-off views in a fresh OpenSTA session: FAIL with the hand-off SPEF (slice func setup -4.2 ps; top shift setup -4.0 and hold +8.0 ps against sign-off); all 8 figures within 0.334 ps with the sign-off's parasitics, which became the SPEF views (check PASS at 4a57d0d); tolerance 1 ps"
eco-01,2026-12-22,top,eco,0.016,0.000,0.007,0,0,25806,4611.3,zone-wait ECO on the routed top of signoff-10: 484 cone cells and 33 scan flops copied beside the register port and 199 old cone cells removed; repairs size and move only ECO cells and buffer only nets that reach them; flow setup +15.8 ps on the register read path at a 60 ps margin; 5 func slice-port hold figures 0.1 to 0.2 ps further outside budget 2 by coupling to clock nets
ci-08,2026-12-22,both,ci,,,,,,,,clean clone of 9fcbe71 with an empty HOME (a clean make signoff running beside it): .ci/run gives ci: 4 passed 0 failed in 22 min 39 s; CI now also runs the bench and coverage of the ECO configuration
signoff-11,2026-12-22,both,signoff,0.021,0.000,0.0016,0,0,43097,7441.0,clean make signoff of 9fcbe71 in 92 min: SIGNOFF PASS wab_slice (28 passed) and wab_top (29 passed) with the figures of signoff-10 and SIGNOFF PASS wab_top_eco (30 passed) with --record; own checks pass on both tops; ECO top setup 0.021 and hold 0.0016 (shift FF); 652 cells added and 199 removed; hand-off SDC check PASS within 0.334 ps after the fix of adc9ddb
flat-06,2026-12-22,top,flat,0.015,0.000,0.010,,,,,flat timing of the ECO'd top in signoff-11 under budget 2: all 705 figures non-negative; slice ports setup 63.7 and hold 21.2 ps; top ports setup 14.8 and hold 14.3 ps in func and 11.9 ps hold in shift; 14 func hold figures of u_slice_ne 0.8 ps further outside budget 2; flat-clock PASS
ci-09,2026-12-22,both,ci,,,,,,,,clean clone of d21fd8b with an empty HOME and nothing else running: .ci/run gives ci: 4 passed 0 failed in 21 min 38 s
top-19,2026-12-22,top,route,,,,,,,,first layouts of both package variants with bounded slice views; derivative overflowed global routing under and beside the halo until pins left the halo span and the zone SRAM rose 15.36 um; pins on every track left DRT spacing markers; M3 pins two tracks apart routed clean
top-20,2026-12-22,top,route,0.0184,0.000,0.0091,0,0,27161,4764.1,derivative shift hold at the register port: -6.5 ps at sign-off; reg_clk levelled at FF and 20 ps more shift hold at the register port but read_data; both variants PASS --only slack
check-03,2026-12-22,top,check,,,,,,,,floorplan check with the keep-out rules: 27 pass on the release package; 3 FAIL on a DEF with the keep-out moved onto a staging register file
bench-02,2026-12-22,both,bench,,,,,,,,cases for the seed-2 and seed-3 survivors and STATUS bit 8; seed 2 29/30 and 19/20, seed 3 30/30 and 18/20; four survivors left (three proved equivalent packer enables, one staging read enable unproved)
ci-10,2026-12-22,both,ci,,,,,,,,clean clone of fcdfef5 with an empty HOME beside a clean make signoff: ci: 4 passed 0 failed in 13 min 2 s
ci-11,2026-12-22,both,ci,,,,,,,,clean clone of de9b13e with an empty HOME beside the clean make signoff: ci: 4 passed 0 failed in 11 min 33 s
signoff-12,2026-12-22,both,signoff,0.0184,0.000,0.0087,0,0,27161,4764.1,clean make signoff of de9b13e in 52 min: SIGNOFF PASS wab_slice (28) wab_top (29) wab_top_se (29) with --record; flat timing PASS both with 0 figures outside budget 2; flat-clock FAIL release package (31.4 ps); floorplan check FAIL derivative (2 rules); hand-off SDC check FAIL derivative (2.6 ps)
flat-07,2026-12-22,top,flat,0.0349,0.000,0.0087,,,,,release package under budget 2: 728 rows non-negative; slice ports +117.8/+35.8 ps; 0 figures outside budget 2
flat-08,2026-12-22,top,flat,0.0082,0.000,0.0097,,,,,derivative under budget 2: 728 rows non-negative; slice ports +126.3/+38.3 ps; top ports +8.2 ps setup; 0 figures outside budget 2
check-04,2026-12-22,top,check,,,,,,,,floorplan check with each variant's own SRAM plan (axis or west): 27 of 27 pass on both variants' release 1.2 DEFs; seven copies with a moved SRAM fail zone_sram or staging_files
handoff-sdc-02,2026-12-22,both,handoff,,,,,,,,SDC views one a mode and corner from the DEF as the sign-off resolves the reference registers: derivative func setup SS 15.782 -> 18.415 ps (sign-off 18.415); all 16 figures of both variants within 0.001 ps
top-21,2026-12-23,top,cts,,,,,,,,derivative spine tree 45 ps deeper from the tree builder's root buffer at the clk pin (BUFx5 against BUFx12f) and the slow edge after it; root buffer taken out: spine registers 445.6 -> 392.2 ps at SS in the clock stage
top-22,2026-12-23,top,final,0.0030,0.000,0.0131,0,0,24147,4487.8,twelve runs of both variants: delay cells and a routed hold stage in four scenes; pad only ends below the margin; scan order by clock; insertion at the pin's transition; hold cells 3994/4476 -> 1580/1511 (332.0/369.6 -> 116.0/99.5 um2); flow setup +3.0/+5.0 ps and hold +13.1/+13.1 ps
signoff-13,2026-12-23,both,signoff,0.0376,0.000,0.0101,0,0,24123,4486.8,clean make signoff of 6418703 in 61 min: SIGNOFF PASS wab_slice (28) wab_top (29) wab_top_se (29) with --record; own checks floorplan check flat timing flat clock and hand-off SDC check PASS on both; signoff/pending empty; setup +48.9/+37.6 ps hold +10.5/+10.1 ps
flat-09,2026-12-23,top,flat,0.0394,0.000,0.0103,,,,,release package under budget 2: 728 rows non-negative; slice ports +140.9/+32.1 ps; top ports +48.8/+13.4 ps; 0 figures outside budget 2; copies 10.7 to 14.4 ps early at SS
flat-10,2026-12-23,top,flat,0.0324,0.000,0.0103,,,,,derivative under budget 2: 728 rows non-negative; slice ports +118.0/+35.1 ps; top ports +32.4/+12.8 ps; 0 figures outside budget 2; copies 4.5 to 8.1 ps late at SS
ci-12,2026-12-23,both,ci,,,,,,,,clean clone of 6418703 with an empty HOME and nothing else running: .ci/run gives ci: 4 passed 0 failed in 10 min 23 s
ghz-01,2026-12-23,slice,place,-0.0229,-0.0269,0.0049,0,,16001,2679.3,release 1.3 RTL and flow at 1.000 ns with budget 1 (RVT and LVT): func with scan_en held -15.7 ps on 2 ends (tag register file reads); utilization 52.9% over the 52.5% bar
ghz-01,2026-12-23,slice,final,0.0314,0.000,0.0117,,0,,,same layout routed: timing met in the flow's extraction
ghz-01,2026-12-23,top,place,-0.1061,-1.1678,0.0095,,,22396,4311.7,release package on the trial slice's views under budget 1: 40 ends below 0 ps all scan ports in func; own counters +52 to +55 ps and row_free +3.5 ps
ghz-01,2026-12-23,top,place,-0.1120,-1.3216,0.0090,,,22112,4291.7,derivative on the same views: the same scan-port ends only
ghz-02,2026-12-23,slice,place,0.0125,0.000,0.0023,0,,15654,2639.3,SLVT allowed on logic cells: 2990 SLVT after placement; utilization 52.1%
ghz-02,2026-12-23,slice,place,0.0180,0.000,0.0013,0,,15770,2649.9,SLVT and the forward-select copies for each way (8dc1436): worst path now a tag register file read; utilization 52.3%
ghz-02,2026-12-23,slice,final,0.0272,0.000,0.0102,,0,,,same under budget 1 routed; sign-off slack run +43.5 ps setup +9.0 ps hold; 10.4% SLVT
ghz-02,2026-12-23,slice,final,0.0407,0.000,0.0086,,0,16094,2736.4,under 1 GHz budget 2 (e9d447d): placed utilization 52.0%; sign-off slack run +52.2 ps setup +10.9 ps hold; 6.4% SLVT; 747 hold cells 49.6 um2
ghz-02,2026-12-23,slice,final,,,,,,15750,2653.7,850 MHz grade with the copies: placed utilization 52.4% (release 1.3 52.2%); sign-off slack run +55.2 ps setup +8.8 ps hold
top-23,2026-12-23,top,final,-0.1325,-4.5288,0.0095,,,24195,4478.1,1 GHz release package under slice budget 1: the only ends below 0 ps are the lockup latches into the slices' scan_in in func
top-23,2026-12-23,top,final,-0.1503,-4.9897,0.0011,,,24395,4504.3,1 GHz derivative under slice budget 1: the same ends
flat-11,2026-12-23,top,flat,0.0240,0.000,0.0102,,,,,1 GHz release package under budget 1 (first routed assembly): every figure non-negative; 8 scan-port rows outside budget 1 in each mode
flat-12,2026-12-23,top,flat,0.0291,0.000,0.0102,,,,,1 GHz derivative under budget 1: every figure non-negative; budget 2 of the grade derived from flat-11 and flat-12 with 40 ps and 10 ps margins
top-23,2026-12-23,top,final,0.0112,0.000,0.0130,,,23824,4464.2,1 GHz release package under budget 2: sign-off slack run +55.5 ps setup +9.5 ps hold; own power 8.07 mW
top-23,2026-12-23,top,final,0.0062,0.000,0.0131,,,23761,4451.5,1 GHz derivative under budget 2: sign-off slack run +81.9 ps setup +9.5 ps hold; own power 8.15 mW
top-23,2026-12-23,top,final,0.0035,0.000,0.0132,,,24264,4494.2,850 MHz release package on the slice with the copies: sign-off slack run +48.3 ps setup +10.7 ps hold; own power 7.12 mW
top-23,2026-12-23,top,final,0.0017,0.000,0.0130,,,24562,4500.7,850 MHz derivative on the slice with the copies: sign-off slack run +24.3 ps setup +10.2 ps hold; own power 7.17 mW (clock 2.08) under the 7.37 mW target
signoff-14,2026-12-23,both,signoff,0.0522,0.000,0.0095,,,,,clean make signoff GRADE=1ghz of 1753ac6 (63 min): SIGNOFF PASS wab_slice_1ghz; both 1 GHz tops FAIL only bench coverage mutants gatesim from the locked bench's test=zone_wait at 1.000 ns; own checks floorplan flat flat-clock hand-off SDC pass on both
flat-13,2026-12-23,top,flat,0.0407,0.000,0.0113,,,,,1 GHz release package under the grade's budget 2 (signoff-14): 728 rows non-negative; slice ports +119.9/+42.8 ps; top ports +49.0/+12.8 ps; 0 outside budget 2; copies 14.9 to 16.4 ps early at SS
flat-14,2026-12-23,top,flat,0.0407,0.000,0.0113,,,,,1 GHz derivative under the grade's budget 2 (signoff-14): 728 rows non-negative; slice ports +108.1/+34.8 ps; top ports +82.5/+13.1 ps; 0 outside budget 2; copies 9.5 to 15.7 ps early at SS
signoff-15,2026-12-23,both,signoff,0.0243,0.000,0.0088,,,,,clean make signoff of 3152531 (850 MHz grade, 64 min): SIGNOFF PASS wab_slice wab_top wab_top_se; own checks floorplan flat flat-clock hand-off SDC pass on both; derivative own power 7.17 mW
flat-15,2026-12-23,top,flat,0.0352,0.000,0.0109,,,,,850 MHz release package of release 2.0 (signoff-15): 728 rows non-negative; slice ports +108.0/+34.6 ps; top ports +35.2/+12.8 ps; 0 outside budget 2; copies 4.7 to 10.6 ps late at SS
flat-16,2026-12-23,top,flat,0.0211,0.000,0.0109,,,,,850 MHz derivative of release 2.0 (signoff-15): 728 rows non-negative; slice ports +140.8/+35.2 ps; top ports +21.1/+14.1 ps; 0 outside budget 2; copies -4.0 to +4.4 ps at SS
signoff-16,2026-12-23,both,signoff,0.0522,0.000,0.0095,,,,,clean make signoff GRADE=1ghz of 3152531 (53 min): SIGNOFF PASS wab_slice_1ghz; SIGNOFF OPEN wab_top_1ghz and wab_top_se_1ghz on the four pending rows of the locked bench's test=zone_wait; every figure and flat table equal to signoff-14
ci-13,2026-12-23,both,ci,,,,,,,,clean clone of b3016eb with an empty HOME and nothing else running: .ci/run gives ci: 7 passed 0 failed in 14 min 37 s (both grades' flow through placement, equivalence and early sign-off)
bench-04,2026-12-23,both,bench,,,,,,,,proof (make prove-packer) that top survivor 105 (packer buffer 1 line 5 nomination stuck at 1 in its enable) changes no output: dprove equal in 43 to 62 s with the nomination limited to a free slot; line 0 gives a counterexample in 15 to 20 s; without the nomination rule survivor 105 is not equal
tree-01,2026-12-23,slice,cts,0.0232,0.000,0.0060,,,15552,2722.7,1 GHz slice tree from LVT buffers by -buf_list (f816d2a): 240 tree buffers (release 2.0: 191 mostly SLVT); dont_use bar of other buffers instead gave 657 buffers and was dropped
tree-01,2026-12-23,slice,final,0.0229,0.000,0.0115,,0,15984,2755.9,1 GHz slice with LVT tree: sign-off slack run +32.1 ps setup +10.6 ps hold (signoff-16: +52.2 / +10.9)
tree-01,2026-12-23,slice,final,0.0531,0.000,0.0087,,0,17398,2843.5,850 MHz slice with RVT tree by list: 282 tree buffers; sign-off slack run +72.9 ps setup +8.8 ps hold (signoff-15: +55.2 / +8.8)
tree-01,2026-12-23,top,final,0.0014,0.000,0.0127,,,,,850 MHz release package with RVT tree by list: 361 tree buffers; sign-off slack run +60.5 ps setup +11.1 ps hold; own power 7.33 mW
tree-01,2026-12-23,top,final,0.0007,0.000,0.0128,,,,,850 MHz derivative with RVT tree by list: 300 tree buffers; sign-off slack run +55.5 ps setup +9.5 ps hold; own power 7.13 mW
tree-01,2026-12-23,top,final,0.0085,0.000,0.0131,,,,,1 GHz release package with RVT tree by list: 209 tree buffers; sign-off slack run +42.4 ps setup +11.3 ps hold; own power 8.10 mW
tree-01,2026-12-23,top,final,-0.0060,-0.0060,0.0124,,,,,1 GHz derivative with RVT tree by list: 418 tree buffers; flow's func setup -6.0 ps on a lockup latch into u_slice_sw scan_in with scan_en free, a flow-only setting; sign-off slack run +67.5 ps setup +11.1 ps hold; own power 8.35 mW
bench-03,2026-12-23,top,bench,,,,,,,,testbench timed from both clocks of the run: make sim-periods 140 of 140 runs pass at 0.950/1.000/1.176/1.250 ns with seeds 1-3 (129 before); sign-off bench 12 of 12 at both grades; faults zone_wait_pulse and core_reset_take caught at 0.950 1.000 and 1.176 ns
bench-03,2026-12-23,top,bench,,,,,,,,review fix: Z-2 cut reads from the first clk edge after reg_req rises to four reg_clk periods later (40 edges at 1.000 ns); fault zone_wait_cut_reload (Z-2 fix undone) fails test=zone_wait at 0.950/1.000/1.176 ns with 13/14/14 errors; sweep 140 of 140 pass
signoff-17,2026-12-23,both,signoff,0.0321,0.000,0.0106,,0,,,clean make signoff GRADE=1ghz of 59db000 (75 min): SIGNOFF PASS wab_slice_1ghz (+32.1/+10.6 ps) wab_top_1ghz (+42.4/+11.3 ps) wab_top_se_1ghz (+67.5/+11.1 ps); pending empty; bench gatesim coverage mutants faults run again at 0bc2e6c on its build: all pass
flat-17,2026-12-23,top,flat,0.0229,0.000,0.0115,,,,,1 GHz release package of release 2.1 (signoff-17): 728 rows non-negative; slice ports +66.6/+43.2 ps; top ports +41.6/+13.7 ps; 0 outside budget 2
flat-18,2026-12-23,top,flat,0.0229,0.000,0.0115,,,,,1 GHz derivative of release 2.1 (signoff-17): 728 rows non-negative; slice ports +67.7/+42.2 ps; top ports +73.5/+13.8 ps; 0 outside budget 2
ci-14,2026-12-23,both,ci,,,,,,,,clean clone of 0bc2e6c with an empty HOME and a sign-off running beside it: .ci/run gives ci: 8 passed 0 failed in 17 min 29 s (period sweep 140 of 140 in 96 s)
signoff-18,2026-12-23,both,signoff,0.0555,0.000,0.0088,,0,,,clean make signoff of 0bc2e6c (74 min): SIGNOFF PASS wab_slice (+72.9/+8.8 ps) wab_top (+60.5/+11.1 ps) wab_top_se (+55.5/+9.5 ps); faults 3 of 3 on both tops; own power 7.34 and 7.14 mW
flat-19,2026-12-23,top,flat,0.0617,0.000,0.0102,,,,,850 MHz release package of release 2.1 (signoff-18): 728 rows non-negative; slice ports +97.9/+31.7 ps; top ports +61.7/+13.6 ps; 0 outside budget 2
flat-20,2026-12-23,top,flat,0.0490,0.000,0.0102,,,,,850 MHz derivative of release 2.1 (signoff-18): 728 rows non-negative; slice ports +90.1/+35.7 ps; top ports +49.0/+12.7 ps; 0 outside budget 2
top-24,2026-12-24,both,signoff-quick,0.0201,0.000,0.0090,,,,,repaired RTL laid out in both grades; first layouts: 1 GHz derivative clock slew 65.1 ps at a 64-register leaf (fixed by the tree's 60 ps sink slew aim); second: 1 GHz release package port skew 53.2 ps at the fill registers' tap (fixed by bounding the tap's lead); third: all six layouts pass slack clocks electrical power
bench-05,2026-12-24,top,bench,,,,,,,,three faults at the ports: reset_entry page_reuse reg_cut fail on release 2.1 at 1.176 and 1.000 ns seeds 1-3 and pass on the repair; sim-periods 176 of 176; four new faults each fail their run
fn-faults,2026-12-24,top,function,,,,,,,,signoff --only lock design bench faults of wab_top at d271c41: bench 12 runs pass in 30.0 s of simulation; faults 6 of 6 caught
ci-15,2026-12-24,both,ci,,,,,,,,clean clone of 2c9202b with an empty HOME and a sign-off running beside it: .ci/run gives ci: 8 passed 0 failed in 23 min 5 s
signoff-19,2026-12-24,both,signoff,0.0201,0.000,0.0090,,0,,,make signoff of d271c41 in a clean clone whose layouts were up to date (88 min): SIGNOFF PASS wab_slice (+60.9/+10.2 ps) wab_top (+20.1/+10.1 ps) wab_top_se (+61.8/+9.0 ps); faults 6 of 6 on both tops; own power 7.19 and 7.26 mW
flat-21,2026-12-24,top,flat,0.0223,0.000,0.0106,,,,,850 MHz release package of release 2.2 (signoff-19): 728 rows non-negative; slice ports +128.0/+35.1 ps; top ports +22.3/+12.4 ps; 0 outside budget 2
flat-22,2026-12-24,top,flat,0.0472,0.000,0.0106,,,,,850 MHz derivative of release 2.2 (signoff-19): 728 rows non-negative; slice ports +121.4/+38.8 ps; top ports +58.8/+12.7 ps; 0 outside budget 2
signoff-20,2026-12-24,both,signoff,0.0379,0.000,0.0091,,0,,,make signoff GRADE=1ghz of d271c41 in a clean clone whose layouts were up to date (86 min): SIGNOFF PASS wab_slice_1ghz (+37.9/+9.1 ps) wab_top_1ghz (+58.1/+11.2 ps) wab_top_se_1ghz (+42.3/+11.6 ps); faults 6 of 6 on both tops; own power 8.35 and 8.15 mW
flat-23,2026-12-24,top,flat,0.0311,0.000,0.0087,,,,,1 GHz release package of release 2.2 (signoff-20): 728 rows non-negative; slice ports +93.7/+35.0 ps; top ports +54.5/+13.5 ps; 0 outside budget 2
flat-24,2026-12-24,top,flat,0.0294,0.000,0.0087,,,,,1 GHz derivative of release 2.2 (signoff-20): 728 rows non-negative; slice ports +90.6/+32.5 ps; top ports +70.3/+15.0 ps; 0 outside budget 2
bench-06,2026-12-24,top,bench,,,,,,,,register handshake at short register resets: test=reg_pulse fails on release 2.2 at 1.176 and 1.000 ns seeds 1-3 and passes on the repair; faults reg_reset_pulse and reg_reset_early each fail it; reference model corrected for a read behind a write whose line is destaged and replaced; sim-periods 188 of 188
top-25,2026-12-24,top,signoff-quick,0.0272,0.000,0.0105,,,,,register port repairs laid out in both grades; first layout: 850 MHz derivative -39.0 ps after the hold stage's round 2 hold buffer on fill_data[73] (fixed by up to three setup rounds); final tops pass slack clocks electrical
signoff-21,2026-12-24,both,signoff,0.0272,0.000,0.0102,,0,,,make signoff of ccba73a in a clean clone whose layouts were up to date (86 min): SIGNOFF PASS wab_slice (+60.9/+10.2 ps) wab_top (+69.8/+11.3 ps) wab_top_se (+27.2/+11.0 ps); faults 8 of 8 on both tops; own power 7.17 and 7.36 mW
flat-25,2026-12-24,top,flat,0.0472,0.000,0.0106,,,,,850 MHz release package of release 2.3 (signoff-21): 728 rows non-negative; slice ports +141.4/+33.8 ps; top ports +66.0/+12.7 ps; 0 outside budget 2
flat-26,2026-12-24,top,flat,0.0246,0.000,0.0106,,,,,850 MHz derivative of release 2.3 (signoff-21): 728 rows non-negative; slice ports +122.5/+33.8 ps; top ports +24.6/+13.2 ps; 0 outside budget 2
signoff-22,2026-12-24,both,signoff,0.0379,0.000,0.0091,,0,,,make signoff GRADE=1ghz of ccba73a in a clean clone whose layouts were up to date (64 min): SIGNOFF PASS wab_slice_1ghz (+37.9/+9.1 ps) wab_top_1ghz (+63.1/+10.5 ps) wab_top_se_1ghz (+59.5/+10.6 ps); faults 8 of 8 on both tops; own power 8.14 and 8.16 mW
flat-27,2026-12-24,top,flat,0.0311,0.000,0.0087,,,,,1 GHz release package of release 2.3 (signoff-22): 728 rows non-negative; slice ports +92.0/+32.7 ps; top ports +67.7/+13.8 ps; 0 outside budget 2
flat-28,2026-12-24,top,flat,0.0311,0.000,0.0087,,,,,1 GHz derivative of release 2.3 (signoff-22): 728 rows non-negative; slice ports +104.3/+36.9 ps; top ports +79.6/+13.3 ps; 0 outside budget 2
ci-16,2026-12-24,both,ci,,,,,,,,clean clone of ccba73a with an empty HOME and a sign-off running beside it: .ci/run gives ci: 8 passed 0 failed in 20 min 35 s
ci-17,2026-12-24,both,ci,,,,,,,,clean clone of ccba73a with an empty HOME and nothing else running: .ci/run gives ci: 8 passed 0 failed in 26 min 21 s; the 20-minute aim is missed
