run,record,stage_reached,result,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_tracks,drc,placed_cells,cell_area_um2
1,01_row_cut.rst,power grid,rows left inside the pin-edge halos,not timed,not timed,not timed,not run,not run,32885,544384
2,02_macro_straps.rst,power grid,stage failed: 10 macro supply pins reached no strap,not timed,not timed,not timed,not run,not run,32885,544384
3,02_macro_straps.rst,power grid,stage failed: 4 macro supply pins reached no strap,not timed,not timed,not timed,not run,not run,32885,544384
4,02_macro_straps.rst,placement,every macro supply shape reaches a strap,0.561,0.000,-0.540,not run,not run,36126,570395
5,03_early_views.rst,placement,early sign-off could not read the placed DEF,0.561,0.000,-0.540,not run,not run,36126,570395
6,04_first_placement.rst,placement,early sign-off PARTIAL; placed-design check PASS (40 items),0.637,0.000,-0.540,0,not run,36126,571224
7,05_tap_pairs.rst,placement,TAP_PAIRS = 3 placed; nearer 31000 than 4 (36126),0.675,0.000,-0.541,not run,not run,33624,539196
8,07_clock_tree.rst,clock tree,macro clock pins at 0.43 ns against registers up to 1.46 ns,0.456,0.000,-1.126,not run,not run,36798,582848
9,07_clock_tree.rst,clock tree,macro clock pins on register leaves within 0.037 ns of the mean,0.449,0.000,-0.679,not run,not run,not recorded,not recorded
10,08_routing.rst,GDS,routed clean and sign-off timing PASS; trunk report FAIL on 5 of 144 nets,0.705,0.000,0.061,0,0,not recorded,591890
11,08_routing.rst,GDS,trunk report PASS; 1 track of overflow left; hold +0.01 ns,0.92,0.000,0.01,1,0,not recorded,558891
12,08_routing.rst,global route,stage failed: 1 track of overflow after repair,0.45,0.000,0.09,1,not run,not recorded,559176
13,08_routing.rst,final views,repair only where the routes miss; hold +0.01 ns after extraction,0.85,0.000,0.01,0,0,not recorded,557107
14,08_routing.rst,final views,estimates from the kit's extraction rules; ramp macro +0.079 ns,0.81,0.000,0.05,0,0,not recorded,553559
15,08_routing.rst,final views,macro leaf chosen on the estimate; macro pins within 0.062 ns,0.78,0.000,0.07,0,0,not recorded,554743
16,09_signoff.rst,sign-off,SIGNOFF FAIL on the bench-driven checks and the missing record only,0.802,0.000,0.081,0,0,34655,554744
17,09_signoff.rst,sign-off,SIGNOFF OPEN: 22 passed; only the bench-driven checks open,0.802,0.000,0.081,0,0,34655,554744
18,10_bench_and_freeze.rst,sign-off,SIGNOFF FAIL: bench and its checks pass; crossings traced core_rst_n through the merged reset bypass; stale pending rows,1.040,0.000,0.077,0,0,34580,553140
19,10_bench_and_freeze.rst,sign-off,SIGNOFF PASS from a fresh clone on the frozen outline (make signoff),0.559,0.000,0.097,0,0,34174,551188
20,10_bench_and_freeze.rst,sign-off,SIGNOFF PASS from a fresh clone with the final bench (make signoff); own checks all run and pass,0.559,0.000,0.097,0,0,34174,551188
21,11_test_mode.rst,bench coverage and mutants,SIGNOFF PARTIAL on design bench coverage and mutants; 30 of 30 and 20 of 20 mutants caught,not run,not run,not run,not run,not run,not run,not run
22,12_planted_faults.rst,sign-off (faults only),9 of 9 planted faults caught by the project's own checks in 112 s; every command passes on the clean copy,not run,not run,not run,not run,not run,34174,551188
23,14_release.rst,sign-off,SIGNOFF FAIL on the record alone (exception figures moved) with scan_en timed in shift and the enable tree kept,0.303,0.000,0.098,0,0,33948,551325
24,14_release.rst,sign-off,SIGNOFF FAIL: started by a dry run of make; the faults' make commands ran dry and printed nothing,0.303,0.000,0.067,0,0,33948,551325
25,14_release.rst,sign-off (power and IR),SIGNOFF ERROR: a release cannot write the record,not run,not run,not run,not run,not run,33948,551325
26,14_release.rst,sign-off (record),SIGNOFF PARTIAL: figures of bench size placement routing power slack and exceptions recorded,0.303,0.000,0.067,0,not run,33948,551325
27,14_release.rst,release,SIGNOFF FAIL on the record alone (timed endpoints written by a partial run),0.303,0.000,0.067,0,0,33948,551325
28,14_release.rst,release,SIGNOFF PASS with the release bars (make release from an emptied build in the project folder; lock and rebuilt pass; 10 of 10 faults caught); own checks all pass,0.303,0.000,0.067,0,0,33948,551325
29,16_memory_test.rst,GDS,layout of the memory test; the test port clock pins kept short tree branches of their own ahead of the registers (flow's own timing),0.730,0.000,0.070,0,0,not counted,584821
30,16_memory_test.rst,GDS and sign-off timing,both clock pins of each macro on one register leaf; SIGNOFF PARTIAL with slack electrical clocks constrained exceptions sdc and crossings passing,0.929,0.000,0.075,0,0,35279,587416
31,16_memory_test.rst,sign-off (function),SIGNOFF PARTIAL with design bench coverage mutants and gatesim passing (twelve runs; 30 of 30 and 20 of 20 mutants),not timed,not timed,not timed,not run,not run,not counted,not counted
32,16_memory_test.rst,sign-off (record),SIGNOFF PASS with 31 checks and the record written; own checks all pass,0.929,0.000,0.075,0,0,35279,587416
33,17_release.rst,release,SIGNOFF PASS with the release bars (make release from an emptied build in the project folder at ba69f9c; lock and rebuilt pass; 11 of 11 faults caught); own checks all pass,0.929,0.000,0.075,0,0,35279,587416
34,18_power_split.rst,sign-off (power),power of release 1.0 rebuilt at 048d053 alone and split by unit and class against release 1.1: +2.99 mW (1.44 in test register clock pins),not timed,not timed,not timed,not run,not run,33948,551325
35,19_power_eco.rst,ECO GDS and sign-off (power),7 clock gates (controller and test slices): 22.85 mW; gates on their old leaves gave 0.847 ns of skew,not recorded,not recorded,not recorded,not run,not recorded,not counted,not counted
36,19_power_eco.rst,ECO GDS,7 gates moved up their branch: skew 0.259 ns and macros 0.095 ns from the mean (ECO stage's estimate),not recorded,not recorded,not recorded,not run,not recorded,not counted,not counted
37,19_power_eco.rst,ECO GDS,19 gates moved up with a wire to the gate: macros 0.147 ns from the mean (ECO stage's estimate),not recorded,not recorded,not recorded,not run,not recorded,not counted,not counted
38,19_power_eco.rst,ECO GDS and sign-off,19 gates through a tap buffer: 21.87 mW; every sign-off check passed but equiv (104 MAC product registers undecided),not recorded,not recorded,0.043,not run,0,not counted,not counted
39,20_release.rst,ECO sign-off (record),tap buffers sized; SIGNOFF FAIL on the thinned-grid fault's build alone with equiv open on its pending row; record written; own checks and ECO equivalence pass; 21.91 mW,0.925,0.000,0.043,0,0,35750,595051
40,20_release.rst,sign-off (faults and power),ECO faults alone after the fault's build was mended: 10 of 10; power split of the ECO against release 1.1 (-2.56 mW); 35.73 mW in a memory test window,0.925,0.000,0.043,0,not run,35750,595051
41,20_release.rst,ECO GDS (trial),tap search over the whole branch: own clock report 0.474 ns of skew slow and 0.281 ns fast; not kept,0.825 (ECO stage),not recorded,not recorded,not run,not run,not counted,not counted
42,20_release.rst,release,make release at d956f15: release 1.1 SIGNOFF PASS (figures equal to run 33); ECO SIGNOFF FAIL on equiv alone (pending tool row under the release bars; lock frozen and rebuilt pass; 10 of 10 faults); own checks and ECO equivalence pass on both layouts,0.925,0.000,0.043,0,0,35750,595051
43,20_release.rst,simulation,memory test restart bench: 18 tests pass on the patched RTL; the frozen RTL and the ECO's routed netlist; a copy without request in the controller gate's enable fails it; a copy without test_fail in the 256x32 test gates passes it and the locked bench and differs in the equivalence tool only from power-up values,not timed,not timed,not timed,not run,not run,not counted,not counted
44,21_capture_and_retry.rst,sign-off (equiv),equiv of the ECO tried again after the sign-off command was installed anew: 104 MAC product registers undecided as in runs 39 and 42,not timed,not timed,not timed,not run,not run,not counted,not counted
45,21_capture_and_retry.rst,equivalence,ECO's routed netlist without the controller gate's scan_mode term: the equivalence tool gives no answer (exit 2); listed miss,not timed,not timed,not timed,not run,not run,not counted,not counted
46,21_capture_and_retry.rst,equivalence (trial),mode reset by hand: the unchanged netlist proved equal and the damaged copy again without an answer,not timed,not timed,not timed,not run,not run,not counted,not counted
47,21_capture_and_retry.rst,fault simulation (trial),capture faults of the 19 gate enables with both raw resets held high: 259 of 288 detected and 29 undetected,not timed,not timed,not timed,not run,not run,not counted,not counted
48,21_capture_and_retry.rst,fault simulation,make eco-capture-coverage: 272 of 288 detected and 16 proved untestable in capture; the copy with a test gate's enable tied high fails,not timed,not timed,not timed,not run,not run,not counted,not counted
49,21_capture_and_retry.rst,sign-off (equiv trial),equiv of the ECO with patience = 4: 2472 s and the same 104 undecided MAC registers; setting not kept,not timed,not timed,not timed,not run,not run,not counted,not counted
50,21_capture_and_retry.rst,release,make release at 3aac01a: release 1.1 SIGNOFF PASS; ECO SIGNOFF FAIL on equiv alone; own checks; equivalence and capture coverage pass,0.925,0.000,0.043,0,0,35750,595051
51,22_count_window.rst,sign-off (equiv),equiv of the ECO tried once more: 660 s and the same 104 undecided MAC registers,not timed,not timed,not timed,not run,not run,not counted,not counted
52,22_count_window.rst,simulation,count window bench on the patched RTL: 188 trials pass,not timed,not timed,not timed,not run,not run,not counted,not counted
53,22_count_window.rst,simulation,count window bench on the frozen RTL: 188 trials pass,not timed,not timed,not timed,not run,not run,not counted,not counted
54,22_count_window.rst,simulation,count window bench on the ECO's routed netlist: 188 trials pass,not timed,not timed,not timed,not run,not run,not counted,not counted
55,22_count_window.rst,simulation,copy counting MBIST_CTRL a cycle early: passes at 7.52 and 9 ns and 16 to 21 ns; caught at 10.1 to 15 ns (31 of 188 trials at 12 ns),not timed,not timed,not timed,not run,not run,not counted,not counted
56,22_count_window.rst,release,make release at 9a69b50: release 1.1 SIGNOFF PASS; ECO SIGNOFF FAIL on equiv alone; own checks and the count window sweep pass; figures equal to run 50,0.925,0.000,0.043,0,0,35750,595051
57,22_count_window.rst,simulation,count window bench with 43 pin race trials: passes on the patched RTL; the frozen RTL and the ECO's routed netlist,not timed,not timed,not timed,not run,not run,not counted,not counted
58,22_count_window.rst,simulation,copy dropping a ring request during a test fails 6 of 43 races; early-count copy at 12 ns fails 31 trials and 2 races,not timed,not timed,not timed,not run,not run,not counted,not counted
59,23_operator_choices.rst,synthesis,patched copy built by release 1.1's operator choices: 50 of 54 operators follow; the four undecided multipliers do not; netlist unchanged byte for byte,not timed,not timed,not timed,not run,not run,not counted,not counted
60,23_operator_choices.rst,release,make release at f72fc07: release 1.1 SIGNOFF PASS; ECO SIGNOFF FAIL on equiv alone; own checks pass; figures equal to run 56,0.925,0.000,0.043,0,0,35750,595051
61,24_choices_split.rst,release,make release at 0def41f on a new machine: release 1.1 SIGNOFF PASS; ECO SIGNOFF FAIL on equiv alone (104 registers undecided); own checks pass; figures equal to run 60,0.925,0.000,0.043,0,0,35750,595051
62,24_choices_split.rst,synthesis,each patched file's part alone moves 1 to 5 of the six MAC products' choices (controller 1; 256x16 wrappers 5; 256x32 wrappers 1); whole patch 4; netlists unchanged byte for byte,not timed,not timed,not timed,not run,not run,not counted,not counted
63,24_choices_split.rst,density,release 1.1 GDS: every global metal and Activ minimum unmet without metal fill (Metal5 8.88%; Metal1 26.95%); no maximum broken,not timed,not timed,not timed,not run,not run,not counted,not counted
64,24_choices_split.rst,density,ECO GDS: same rules broken as run 63 (Metal5 9.26%; Metal1 27.10%); no maximum broken,not timed,not timed,not timed,not run,not run,not counted,not counted
65,25_fail_term_proof.rst,proof,256x32 test gate: compare flag never set while the rest of the enable is low (functional mode; from a core reset; controller and one wrapper with free inputs): proved,not timed,not timed,not timed,not run,not run,not counted,not counted
66,25_fail_term_proof.rst,proof,same proof on a copy whose trail hold is one cycle: fails at frame 15889 (last compare of a memory test),not timed,not timed,not timed,not run,not run,not counted,not counted
67,26_pulse_widths_and_deck.rst,sign-off,ECO equiv check alone on signoff 1.6d: the same 104 MAC product registers undecided (634 s),not timed,not timed,not timed,not run,not run,not counted,not counted
68,26_pulse_widths_and_deck.rst,drc,ECO GDS: sign-off drc check alone with the kit's extra rules: 862 rules; no marker (722 s),not timed,not timed,not timed,not run,0,not counted,not counted
69,26_pulse_widths_and_deck.rst,views,model check with minimum pulse widths on both layouts: every model 27 to 349 ps more pessimistic than the flat sinks; 765 figures pass,not timed,not timed,not timed,not run,not run,not counted,not counted
70,26_pulse_widths_and_deck.rst,sign-off,ECO faults check alone: 11 of 11 planted faults caught; optimistic_model_pulse among them (877 s),not timed,not timed,not timed,not run,not run,not counted,not counted
71,26_pulse_widths_and_deck.rst,release,make release at 2e43942: release 1.1 SIGNOFF PASS; ECO SIGNOFF FAIL on equiv alone (104 registers undecided); own checks pass; whole DRC deck passes on both GDS; figures equal to run 61,0.925,0.000,0.043,0,0,35750,595051
72,26_pulse_widths_and_deck.rst,bench,crossing reset bench at 7.52 to 100 ns core clocks: 1152 trials pass on the patched RTL; the frozen RTL and the routed netlist; a copy resuming at F + 3 fails 304,not timed,not timed,not timed,not run,not run,not counted,not counted
73,27_model_points_and_shift.rst,sign-off,ECO equiv check alone on signoff 1.6d: the same 104 MAC product registers undecided (632 s),not timed,not timed,not timed,not run,not run,not counted,not counted
74,27_model_points_and_shift.rst,views,model check at the budgets and at a strong and a weak driver on both layouts: 2211 figures pass after the flat side reads its parasitics again; a model with mbist_start 4 fF low fails at the weak driver only,not timed,not timed,not timed,not run,not run,not counted,not counted
75,27_model_points_and_shift.rst,views,shift models and shift constraints on both layouts: 46 then 13 figures better than flat; 2274 pass with latency-free tester inputs and a 50 ps hold margin; functional views unchanged,not timed,not timed,not timed,not run,not run,not counted,not counted
76,27_model_points_and_shift.rst,bench,crossing reset bench with streaming and queued-write trials: 4608 pass on the patched RTL; the frozen RTL and the routed netlist; early resume copy fails 612; configuration reset copy fails 1272 and passes the old bench,not timed,not timed,not timed,not run,not run,not counted,not counted
77,27_model_points_and_shift.rst,release,make release at 1847acc: release 1.1 SIGNOFF PASS (14 faults caught); ECO SIGNOFF FAIL on equiv alone (104 registers undecided); 13 faults caught; 10 views rebuilt equal; own checks pass; whole DRC deck passes on both GDS; figures equal to run 71,0.925,0.000,0.043,0,0,35750,595051
78,27_model_points_and_shift.rst,ci,bash .ci/run in a clean clone of 1847acc: 8 passed; 0 failed (589 s),not timed,not timed,not timed,not run,not run,not counted,not counted
79,27_model_points_and_shift.rst,bench,crossing reset bench with assertion trials: 6624 pass on the patched RTL; the frozen RTL and the routed netlist; bad copies fail 612; 2017 and 157 (late hold copy; passes the bench of 6302811),not timed,not timed,not timed,not run,not run,not counted,not counted
80,27_model_points_and_shift.rst,ci,bash .ci/run in a clean clone of 4085f90: 8 passed; 0 failed (819 s),not timed,not timed,not timed,not run,not run,not counted,not counted
81,27_model_points_and_shift.rst,views,resolved constraints compared port by port: 250 slacks per mode within 5 ps on both layouts after the check reads its parasitics again; a copy with scan inputs at 17 ns passes the worst-slack comparison and fails 11 ports,not timed,not timed,not timed,not run,not run,not counted,not counted
82,27_model_points_and_shift.rst,release,make release at ccc21bc: release 1.1 SIGNOFF PASS (14 faults caught); ECO SIGNOFF FAIL on equiv alone (104 registers undecided; 795 s); 13 faults caught; 10 views rebuilt equal; own checks pass; whole DRC deck passes on both GDS; figures equal to run 71,0.925,0.000,0.043,0,0,35750,595051
83,27_model_points_and_shift.rst,ci,bash .ci/run in a clean clone of ccc21bc: 8 passed; 0 failed (643 s),not timed,not timed,not timed,not run,not run,not counted,not counted
84,28_capture_and_restart.rst,signoff,equiv of the ECO retried alone: the same 104 MAC product registers undecided (630 s),not timed,not timed,not timed,not run,not run,not counted,not counted
85,28_capture_and_restart.rst,equivalence,the equivalence tool register by register on the ECO's netlist: no answer; the reference's registers carry generated names,not timed,not timed,not timed,not run,not run,not counted,not counted
86,28_capture_and_restart.rst,views,model check with a third drive point (sg13g2_buf_1 on no wire; 1 fF loads): 2934 functional and 3018 shift figures pass on both layouts; a slow model 30 ps low on stk_valid fails at 1 fF,not timed,not timed,not timed,not run,not run,not counted,not counted
87,28_capture_and_restart.rst,bench,restart bench on 17 bad copies of the gates' enables: 1 failed before and 11 after the new test port and start checks; none breaks only the first starts after the gates close,not timed,not timed,not timed,not run,not run,not counted,not counted
88,28_capture_and_restart.rst,bench,capture proof by cut points: 2210 of 2210 points proved on the ECO's netlist; the copy without the scan_mode term differs at the controller gate; every ECO bench and its bad copies pass in 4.5 minutes,not timed,not timed,not timed,not run,not run,not counted,not counted
89,28_capture_and_restart.rst,release,make release at ffa9a08: cut off when the machine was replaced while the whole DRC deck ran; build folder and log lost; no figure used,not timed,not timed,not timed,not run,not run,not counted,not counted
90,28_capture_and_restart.rst,ci,bash .ci/run in a clean clone of ffa9a08: 8 passed; 0 failed (660 s),not timed,not timed,not timed,not run,not run,not counted,not counted
91,28_capture_and_restart.rst,release,make release at ffa9a08 on a new machine in a clean clone: release 1.1 SIGNOFF PASS (14 faults caught); ECO SIGNOFF FAIL on equiv alone (104 registers undecided; 729 s); 13 faults caught; 10 views rebuilt equal; own checks pass; whole DRC deck passes on both GDS (824 s each); 6999 s; figures equal to run 42,0.925,0.000,0.043,0,0,35750,595051
92,28_capture_and_restart.rst,ci,bash .ci/run in a clean clone of ffa9a08 on the new machine: 8 passed; 0 failed (761 s),not timed,not timed,not timed,not run,not run,not counted,not counted
93,29_select_checks.rst,signoff,signoff --only slack on release 1.1 with the select checks read: hold misses at all six A_BIST_EN pins at every corner (-0.584 slow; -0.463 typical; -0.373 fast; 6 of 9796 endpoints),0.929,0.000,-0.584,0,not run,not counted,587416
94,29_select_checks.rst,views,make eco-views and make views from every constraint file of the sign-off configuration: first build unreadable (STA-0130 on braced pin lists); then both layouts pass with 1970 port and memory input figures; models and abstract unchanged,not timed,not timed,not timed,not run,not run,not counted,not counted
95,29_select_checks.rst,views,resolved constraints' check on the committed functional file of 44fe92f: fails at the 12 A_BIST_EN figures,not timed,not timed,not timed,not run,not run,not counted,not counted
96,29_select_checks.rst,views,planted fault by hand: the resolved file without its data checks fails with 12 differences; the file as built passes,not timed,not timed,not timed,not run,not run,not counted,not counted
97,29_select_checks.rst,signoff,ECO sign-off into its own folder: rebuilt 10 of 10; new fault caught; equiv open (104 registers; 716 s); record 18 of 18; thinned_grid's clean command failed for want of the power results that make eco-signoff writes first,0.925,0.000,0.043,0,0,35750,595051
98,29_select_checks.rst,signoff,make signoff SIGNOFF_ARGS=--record on release 1.1: SIGNOFF OPEN (29 passed; open: slack); 14 faults caught; own checks pass; record renewed,0.929,0.000,-0.584,0,0,not counted,587416
99,29_select_checks.rst,release,make release at 31a02e7 in a clean clone: release 1.1 SIGNOFF FAIL on slack alone (pending A_BIST_EN hold; 14 faults caught; record 18 of 18); ECO SIGNOFF FAIL on equiv alone (104 registers undecided; 722 s); 14 faults caught; 10 views rebuilt equal; own checks pass; whole DRC deck passes on both GDS; 6917 s,0.925,0.000,0.043,0,0,35750,595051
100,29_select_checks.rst,ci,bash .ci/run in a clean clone of 31a02e7 beside the locked limits: 8 passed; 0 failed (707 s),not timed,not timed,not timed,not run,not run,not counted,not counted
101,30_gain_update_and_retry.rst,signoff,signoff --only equiv on the ECO layout of 31a02e7 into its own folder: equiv open (104 MAC product registers undecided; 637 s); sign-off 1.6d as before,not timed,not timed,not timed,not run,not run,not counted,not counted
102,30_gain_update_and_retry.rst,ci,bash .ci/run in a clean clone of afe18fb beside the locked limits: 8 passed; 0 failed (618 s),not timed,not timed,not timed,not run,not run,not counted,not counted
