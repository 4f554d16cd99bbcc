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
