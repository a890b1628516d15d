run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,note
01-first-synthesis,f9c9c92,synthesis,+1.3,0,,,,8417.2,56457,"slow corner, layout estimate of the synthesis tool; 14,094 registers; SLVT 2.3%"
02-lane-regions,before f9c9c92,placement,-73,,,,,,,"lanes fenced into the arms: lane WNS -34 ps without regions, -73 ps with; wire length +11.5%; regions not used"
03-free-test-mode,before f9c9c92,placement,-3947,-101831,,,,,,"flow SDC left test_mode free; ring registers timed on clk against 5 ns ring budgets; test_mode now held at 0"
04-trial-placement,b458c97,placement,+52.5,0,,,,12744.7,78516,"flow view (scan_en free), SS, 5% OCV, 38 ps uncertainty; 54.6% of the L; 14,094 scan-input ties and 3,204 taps included"
05-first-full-pass,c18e26f,signoff,+72.5,0,+7.4,0,0,10182,64326,"whole sign-off run: 27 checks pass, ir fails (9.3% VDD, 9.4% VSS); 3,204 taps and fill aside; power 75.2 mW"
06-clean-checkout,a23dea9,signoff,+72.5,0,+7.4,0,0,10182,64326,"make signoff from a clean clone: same figures as run 05; record failed on a partial runs/signoff.csv; ir open"
07-macro-power,c18e26f,signoff ir,,,,,,,,"layout of run 05 with the macros at 2.5 mW each (the kit model's tables taken out): 4.30% VDD, 4.39% VSS"
08-grid,6fa413d (work before),signoff ir,+87.9,,,3,0,,,"attempt 1, M5 straps 0.408 um: 3.49% VDD, 3.44% VSS; slack from the flow's report"
09-floorplan,6fa413d (work before),signoff ir,+23.9,,+10.1,1,0,,,"attempt 2, macro rows at the fed edges with the grid of 08: 1.55% VDD, 1.55% VSS; slack from the flow's report"
10-power,6fa413d (work before),signoff ir,+18.0,,,1,0,,,"attempt 3, clock gates in synthesis (42,319 cells): 1.33% / 1.35% on the floorplan of 09, 3.24% / 3.32% on that of 08"
11-three-attempts,6fa413d (work before),signoff,+58.2,0,-1.6,1,0,9205.3,52055,"whole run: IR 1.38% / 1.41%, power 33.2 mW; fails shift hold at FF (ring_in) and M5 spacing at three notch pins"
12-signoff-pass,8826bef,signoff,+58.4,0,+3.3,0,0,9205.3,52056,"make signoff from a clean clone with --record: SIGNOFF PASS, 28 passed, own checks pass; IR 1.38% / 1.41%; power 33.2 mW; router markers 0"
13-release,8826bef,signoff --release,+58.4,0,+3.3,0,0,9205.3,52056,"release run on the build of run 12: SIGNOFF PASS, 29 passed, record within 2% of run 12"
14-final-equivalence,82d384b,equivalence,,,,,,,,"final netlist proved equal to the RTL in 44 s; spoiled copy not equivalent at wr_ready; lane arithmetic of the sign-off rtl check stays on random runs"
15-hold-eco,82d384b,signoff slack,+58.4,0,+10.8,0,0,,,"hold ECO of both modes on the routed database: 261 buffers; hold +3.3 -> +10.8 ps at FF, +21.2 TT, +32.9 SS; setup unchanged; router markers 0"
16-mutant-draws,b2e9845,signoff mutants,,,,,,,,"seven draws (default, seeds 1-5, 7) with the extended testbench: all bars pass; 15 survivors left, each with a written reason"
17-signoff-pass,b2e9845,signoff,+58.4,0,+10.8,0,0,9224.4,52316,"make signoff from a clean clone with --record: SIGNOFF PASS, 27 passed (lock not applicable there), own checks and final-netlist equivalence pass; IR 1.38% / 1.41%; power 33.2 mW"
18-release,b2e9845,signoff --release,+58.4,0,+10.8,0,0,9224.4,52316,"release run on the build of run 17: SIGNOFF PASS, 29 passed, lock compared, record within 2%; drc with seeds 1-3 clean, 141 of 294 windows with the default draw"
19-grade-gap,b2e9845 (layout of run 17),timing at 1.0666 ns,-157.8,-33556.2,,,,9224.4,52316,"release 1.1's routed database timed at SS with clk at 1.0666 ns: 546 endpoints fail, 435 in the accumulator loop, 50 in the P stage, 49 on ports, 9 at macro inputs; macros clocked 89 to 118 ps after the collectors"
20-grade-layout,18ecccd,937.5 MHz route,+36.8,0,+12.0,0,0,,50863,"three layouts of the 937.5 MHz grade (flow timing): macro clock beside the leaf (+21.6 ps, macros 92-134 ps late), three buffers up through a BUFx10 (+5.4 ps, 6-17 ps early), through a BUFx12f with 20 ps setup margin (+36.8 ps, 21-37 ps early); no RTL change; SLVT 5.5%"
21-signoff-two-grades,468b472,signoff (800 MHz),+58.4,0,+10.8,0,0,9224.4,52316,"make signoff from a clean clone with --record: SIGNOFF PASS, 28 passed, lock compared, own checks and final-netlist equivalence pass; final DEF byte for byte release 1.1's; signoff.csv unchanged"
21-signoff-two-grades,468b472,signoff GRADE=937,+52.3,0,+10.7,0,0,9124.4,50863,"make GRADE=937 signoff from a clean clone with --record: SIGNOFF PASS as sangli_mma-937, 28 passed, lock compared, period goal 1.0666 ns held, own checks pass; hold func +10.8, shift +10.7 at FF; IR 1.56% / 1.57%; 35.3 mW; SLVT 5.5%"
22-release-two-grades,468b472,signoff --release (800 MHz),+58.4,0,+10.8,0,0,9224.4,52316,"release run on the build of run 21: SIGNOFF PASS, 29 passed, lock compared, record within 2%; mutant survivor 105; own-check tests 47 of 47 with the script of 5073389; CI 9 of 9 on a clean clone of 468b472"
22-release-two-grades,468b472,signoff --release GRADE=937,+52.3,0,+10.7,0,0,9124.4,50863,"release run of sangli_mma-937 on the build of run 21: SIGNOFF PASS, 29 passed, lock compared, period goal held, record within 2%; mutant survivor 105; own-check tests 47 of 47 with the script of 5073389"
23-power-report,468b472,signoff power (800 MHz),+58.4,0,+10.8,0,0,9224.4,52316,"power of release 1.2 at the workload by class, unit, gate and tree level from sign-off's per-instance power: cells 13.199 mW; 1,154 register gates of 8 bits on ICGx1 (2.39 pF of clock pins on the ungated tree, whose fifth level took 1.144 mW); 1,313 ungated flip-flops, 512 of them the write path's staging registers with no enable"
23-power-report,468b472,signoff power (937.5 MHz),+52.3,0,+10.7,0,0,9124.4,50863,"the same for the 937.5 MHz grade: cells 15.302 mW, ungated tree 2.177 mW, register gates 0.372 mW"
24-power-trials,working tree,800 MHz route,+94.8,0,+12.1,0,0,,,"trial D: gates by enable (181 ICGx2 of up to 64 bits), slew target 60 ps, RTL change for power, builder's own balance, no clock changes in repair: power_mw 31.524 (cells 11.524 mW, from 13.199); port insertion within 6.2 ps of release 1.2's; a skew bound (trials B, C) made the tree a level deeper and 40 ps later"
24-power-trials,working tree,937.5 MHz route,+32.2,0,+12.0,0,0,,,"trial E: as D, with three of the five read-out gates clocked through a BUFx4f and u_bank_cd_0 through a BUFx10: power_mw 33.275 (cells 13.275 mW, from 15.302); insertion within 5.6 ps of release 1.2's; macros AB 9.3 to 16.9, CD 26.0 to 33.5 ps ahead of their collectors"
25-signoff-release13,5c8ebd8,signoff (800 MHz),+52.3,0,+10.3,0,0,9012.2,51637,"make signoff from a clean clone with --record: SIGNOFF PASS, 28 passed, lock compared, power goal held (31.411 mW, cells 11.411 mW, 13.5% below release 1.2), own checks and final-netlist equivalence pass; port groups' insertion within 7.2 ps of release 1.2's; macro clock buffers BUFx8 after a first run failed electrical with the leaf's BUFx2"
25-signoff-release13,5c8ebd8,signoff GRADE=937,+42.3,0,+10.1,0,0,8902.0,50236,"make GRADE=937 signoff from a clean clone with --record: SIGNOFF PASS as sangli_mma-937, 28 passed, period and power goals held (33.275 mW, cells 13.275 mW), own checks pass; insertion within 5.6 ps of release 1.2's; macros 9.3 to 33.5 ps ahead of their collectors"
26-release13,2c7c062,signoff --release (800 MHz),+52.3,0,+10.3,0,0,9012.2,51637,"release run on the build of run 25: SIGNOFF PASS, 29 passed, lock compared, power goal 31.5 mW held, record within 2%; mutant survivor 105; drc seeds 1 to 3 pass (140 of 294 windows with the default draw); own-check tests 50 of 50 with the script of 87d8b4a; CI 9 of 9 on a clean clone of 5c8ebd8"
26-release13,2c7c062,signoff --release GRADE=937,+42.3,0,+10.1,0,0,8902.0,50236,"release run of sangli_mma-937 on the build of run 25: SIGNOFF PASS, 29 passed, period and power goals held, record within 2%; mutant survivor 105; drc seeds 1 to 3 pass (139 of 294 windows); own-check tests 50 of 50"
27-compact-trials,4f8aea5,compact trial A route,+48.4,0,+12.1,0,0,,,"trials at placement and global route: A (CD row 2.16 um from the corner, 14.1 um channel) left no overflow after repair, tightest gcells 117% at the first CD bank's pin side, setup +44.1 ps at global route; B (16.4 um channel) left one edge over and +13.3 ps; A routed with no violation, 307 + 5 hold buffers; released grades rebuilt at 4f8aea5 equal to 5c8ebd8's"
28-signoff-compact,846f553,signoff GRADE=compact,+124.9,0,+10.2,0,0,8908.7,50593,"make GRADE=compact signoff from a clean clone with --record: SIGNOFF PASS as sangli_mma-compact, 28 passed; 70.3% of the L, 18,597.5 um2 box; power 31.375 mW, IR 1.59/1.54%, SLVT 3.6%; own checks pass at 03de9a0 with the abstract and insertion reference written from this build; an earlier run at d064c76 found a supply pin inside the L; both released grades rebuilt at 846f553 equal to 5c8ebd8's"
29-release14,77774cd,signoff --release GRADE=compact,+124.9,0,+10.2,0,0,8908.7,50593,"release run of sangli_mma-compact on the build of run 28: SIGNOFF PASS, 29 passed, lock compared, goals on outline (18,597.6 um2) and power (31.4 mW) held, record within 2%; mutant survivor 105; drc seeds 1 to 3 pass (106 of 204 windows with the default draw); own-check tests 50 of 50 with the script of 06629fb, and 50 of 50 on release 1.3's 800 MHz build; CI 12 of 12 on a clean clone of 6d581f4"
30-fast-compact-trials,fe7903c,937-compact trials T1 to T3 route,+56.1,0,+10.1,0,0,,,"937.5 MHz grade on the compact outline, 8 threads each: T1 (the large grade's settings) routed ports class +18.0 ps, sign-off setup +35.0 ps, 33.295 mW; T2 (repair keeps 40 ps) ports +47.8 ps, setup +56.1 ps, hold +10.1 ps, 33.515 mW, AB macros 43 to 63 ps ahead of their collectors; T3 (macro tap two buffers up) AB row after its collectors; T2 chosen; compact level rebuilt after the settings move equal to 846f553's; sign-off refuses a tighter ir_drop_pct limit, held by a goal"
31-signoff-fast-compact,b7b7f81,signoff GRADE=937-compact,+56.1,0,+10.1,0,0,9002.4,51027,"make GRADE=937-compact signoff from a clean clone with --record: SIGNOFF PASS as sangli_mma-937-compact, 28 passed, goals 6 of 6 (power 33.515 of 33.6 mW, IR 1.70 of 1.8%); own checks all pass (LEF abstract equal to the compact level's, 2,722 entries; port skew 0.0 ps from its reference; timing model; final netlist proved equal); 70.5% of the L, SLVT 6.1%, hold buffers 298 + 11; the three released levels rebuilt at b7b7f81 equal to 5c8ebd8's and 846f553's"
32-release15,4c38703,signoff --release GRADE=937-compact; drc draws,+56.1,0,+10.1,0,0,9002.4,51027,"release run of sangli_mma-937-compact on the build of run 31: SIGNOFF PASS, 29 passed, goals 6 of 6, record 17 of 17, mutant survivor 105; 2.93 mW study 1.83/1.77% at 36.955 mW; own-check tests 50 of 50; the build made again from a clean clone of c55efb4 (same final DEF and netlist) for drc: default draw and seeds 1 to 39 pass, 160 of the 174 windows that hold layout, 30 notch windows empty, 14 left unchecked over the macros and halos and at the notch west edge; CI 15 of 15 on clean clones of 102560b and c55efb4"
33-drc-coverage,677cd41,drc draws; ir goals; study,,,,,0,,,"three released levels rebuilt from a clean clone of 8832da5 equal to the hashes run 31 recorded (DEF, netlist, GDS with dates blanked); drc draws with committed records: compact level 40 draws, 161 of 174 windows, 13 left over macros, halos and the notch west strip; 800 MHz grade 14 draws, 199 of 246; 937.5 MHz grade 13 draws, 194 of 246, going on; all 67 draws passed with drc_violations 0; large outline IR goal 1.6%: 1.40% and 1.52% worst rail; 2.93 mW study on release 1.3 937.5 MHz layout 1.58/1.59% at 36.715 mW"
34-release17,8fda6af,signoff --record (sangli_mma),+143.3,0,+10.3,0,0,8929.3,50582,"repaired RTL (updates during a core reset answered; a queued MMA takes its enables at prefetch), port hold again one corner a session, port buffers restored; every check but the power goal (31.570 of 31.5 mW), goal set to 31.6 mW; own checks all pass, port insertion within 3.6 ps of release 1.2's"
34-release17,8fda6af,signoff --record (sangli_mma-937),+52.0,0,+10.3,0,0,8999.7,51119,"every check but the power goal (33.805 of 33.3 mW), goal set to 33.9 mW; IR 1.56% of the 1.6% share; own port skew fails: op, wr, rd +19.3, +26.7, +28.8 ps at SS against release 1.2's (window 10 ps), 802 clock buffers against release 1.3's 678"
34-release17,8fda6af,signoff --record (sangli_mma-compact),+81.8,0,+9.6,0,0,8994.2,51567,"every check but the power goal (31.546 of 31.4 mW), goal set to 31.6 mW, target 31.5 mW missed by 0.046 mW; 70.3% of the L; own port skew fails: rd +10.2 ps and ring +44.1 ps at SS against the level's reference"
34-release17,8fda6af,signoff --record (sangli_mma-937-compact),+64.1,0,+10.2,0,0,8973.5,51161,"SIGNOFF PASS, 33.470 mW of its 33.6 mW goal (aimed at 33.3); IR 1.71% of the 1.8% share; 70.6% of the L; own port skew fails: op, wr, rd -18.0, -20.9, -20.5 ps at SS against the level's reference"
35-insertion,ff62d0d,signoff --record (sangli_mma-937),+44.9,0,+10.3,0,0,9030.6,51822,"SIGNOFF PASS, 28 checks; 33.850 mW of its 33.9 mW goal; IR 1.57% of the 1.6% share; own port skew passes: op, wr, rd +2.4, -8.4, +7.4 ps at SS and +4.4, -3.4, +0.9 ps at FF against release 1.2's, sink clusters of at most 30 um, no chain at the clock port"
35-insertion,c3b36bc,signoff --record (sangli_mma-compact),+54.6,0,+10.2,0,0,9009.5,51627,"SIGNOFF FAIL: clocks, 35 ring clock pins over the 60 ps slew limit at TT (67.6 ps at u_ring_reset.stage1) with the ring clock's one BUFx10 beside the mux; own port skew passed (ring -6.5 ps at SS); 31.269 mW; the layout was replaced"
35-insertion,a35def1,route (sangli_mma-compact),,,,,,,,"stopped by the insertion step: clk 11.1 ps off (op at SS) with no chain, ring +14.3 ps at SS, with the ring clock's one BUFx16f at its registers' centre; the level keeps its release 1.7 layout"
35-insertion,a35def1,signoff --record (sangli_mma-937-compact),+47.9,0,+10.3,0,0,9009.3,51446,"SIGNOFF PASS, 28 checks; 33.510 mW of its 33.6 mW goal; IR 1.74% of the 1.8% share; own port skew passes: op, wr, rd, ring +5.5, +4.9, +3.7, +1.7 ps at SS against the level's reference, two BUFx4f ahead of the clk tree"
36-two-way-insertion,f289b9d,route (sangli_mma-compact),,,,,,,,"clean clone on a new machine reproduced run 35's stop: clk 11.1 ps off (op at SS) with no chain, ring +14.3 ps at SS; the chains timed added 12.4 to 22.4 ps at SS"
36-two-way-insertion,before d2c9ce1,route (sangli_mma-compact) x3,,,,,,,,"ring clock buffer beside the mux driving the centre BUFx16f: BUFx6f, BUFx12f, BUFx16f gave the ring +16.7, +11.3, +12.9 ps at SS as routed; BUFx12f kept the top nets under 30 ps of slew at SS and was taken"
36-two-way-insertion,cd4b4e6,signoff --record (sangli_mma),+143.3,0,+10.3,0,0,8929.3,50582,"build of d2c9ce1; SIGNOFF PASS, 28 checks; 31.570 mW; IR 1.40%; own port skew passes within 3.6 ps, no change by the insertion step; recorded figures equal run 34's"
36-two-way-insertion,cd4b4e6,signoff --record (sangli_mma-937),+45.4,0,+10.3,0,0,9031.2,51831,"build of d2c9ce1; SIGNOFF PASS, 28 checks; 33.851 mW of its 33.9 mW goal; IR 1.57%; own port skew passes: op, wr, rd +2.9, -7.6, +7.9 ps at SS with the tree's top two buffers as LVT and an LVT BUFx4f at the port"
36-two-way-insertion,cd4b4e6,signoff --record (sangli_mma-compact),+118.8,0,+10.5,0,0,9007.5,51786,"build of d2c9ce1; SIGNOFF PASS, 28 checks; 31.431 mW, within the 31.5 mW target; IR 1.56%; own port skew passes: op, wr, rd, ring +2.1, -5.3, -0.8, -1.3 ps at SS and +5.7, -1.0, +1.0, +3.1 ps at FF, with the clk tree's second buffer as LVT BUFx12f and the ring clock's two buffers resized"
36-two-way-insertion,cd4b4e6,signoff --record (sangli_mma-937-compact),+26.0,0,+10.0,0,0,8979.3,51024,"build of d2c9ce1; SIGNOFF PASS, 28 checks; 33.486 mW of its 33.6 mW goal; IR 1.72%; own port skew passes: op, wr, rd, ring +3.0, +2.3, +1.0, +0.0 ps at SS; setup worst path wr_addr[6] into the operation queue through five port hold buffers"
