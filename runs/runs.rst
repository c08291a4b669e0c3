.. ===========================================================================
.. runs.rst : layout runs of Biscuit-MCR and what each decided
.. ===========================================================================

=================
Biscuit-MCR runs
=================

1 Runs
======

Each run that decided something about the layout has a record of its own in
this folder. The table below gives the stage that each reached and its main
figures. WNS and TNS are those of clk_core at the slow corner, after
extraction where the run was routed, and the area is that of the standard
cells without fill. The fill runs give the fill timing's slack, and n/a
where a run left DRC out.

=========================== ============ ========= ========= ========= ================ ====== ==========
Run                         Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow         DRC    Area (um2)
=========================== ============ ========= ========= ========= ================ ====== ==========
01 Baseline (1,660 um)      Placement    -0.807    -18.8     not run   7% of die, 241   none   801,325
                                                                       in the opening
02 Repair, old outline      Clock tree   +0.174    0         +0.04     243 in the       none   823,362
                                                                       opening
03 Outline 1,820 um         Fill         +0.046    0         +0.08     0                0      897,941
04a Channel B 177.66 um     Fill         -0.261    -1.759    +0.07     0                0      893,962
04e Channel B cap 55%       Placement    +0.845    0         not run   28 in the        none   not run
                                                                       opening
05 Clock gating             Clock tree   +0.672    0         +0.04     not run          none   863,794
06 Final (1,850 um)         GDS          +0.348    0         +0.04     0                0      870,636
07 ECO after routing        GDS          +0.302    0         +0.06     0                0      871,723
08 First whole sign-off     Sign-off     +0.177    0         +0.083    0                0      865,540
09 Base sign-off            SIGNOFF PASS +0.217    0         +0.083    0                0      871,723
10 Reworked RTL, trial      Clock tree   +0.265    0         not run   not run          none   891,382
11 Opening and depth        Placement    +0.300    0         not run   0 in the opening none   not run
13 Base second sign-off     SIGNOFF PASS +0.430    0         +0.100    0                0      907,026
14i Final revision layout   Fill         +0.230    0         +0.088    0                0      1,036,349
15 Final sign-off           SIGNOFF PASS +0.190    0         +0.099    0                0      1,036,349
16 Base, smaller margin     SIGNOFF PASS +0.395    0         +0.100    0                0      871,999
16j Final, smaller margin   Fill         -0.091    -0.636    -0.024    0                none   not read
17 Clean make signoff       SIGNOFF PASS +0.430    0         +0.100    0                0      907,026
18 R3 Base, frozen frame    Fill         +0.060    0         +0.088    0                0      857,061
18 F2 Final, base           Fill         -0.111    -0.435    +0.080    0                0      999,344
18 Base sign-off            SIGNOFF PASS +0.280    0         +0.089    0                0      858,841
19 Clean make signoff       SIGNOFF PASS +0.280    0         +0.089    0                0      858,841
20 Final, four-row window   Synthesis    not run   not run   not run   not run          none   736,454
21 V3 Final, base weight    Fill         +0.072    0         +0.068    0                0      931,025
21 V7 Final, strong region  Fill         +0.066    0         +0.076    0                0      930,038
22 Final sign-off           SIGNOFF PASS +0.265    0         +0.096    0                0      930,038
23 Clean make signoff       SIGNOFF PASS +0.265    0         +0.096    0                0      930,038
24a ECO 1, router free      Fill         +0.264    0         +0.096    0                0      930,041
24b ECO 1, held, new route  Fill         -1.924    -3.668    +0.08     0                0      930,041
24c ECO 1, held, guides     Fill         +0.245    0         +0.096    0                0      930,041
26 ECO 1 sign-off           SIGNOFF PASS +0.245    0         +0.096    0                0      930,041
27 Clean make signoff       SIGNOFF PASS +0.245    0         +0.096    0                0      930,041
28a Spares, legalizer       Placement    not run   not run   not run   not run          none   not read
28d Spare level             Fill         +0.243    0         +0.096    0                0      949,563
29b ECO 2, layers kept      Fill         +0.265    0         +0.08     0                0      949,563
29c ECO 2, gate enable      Fill         +0.265    0         +0.08     0                0      949,563
29d ECO 2, nearest pins     Fill         +0.243    0         +0.096    0                0      949,563
31 Spare level sign-off     Sign-off     +0.243    0         +0.096    0                0      949,563
32 ECO 2 sign-off (29b)     Sign-off     +0.006    0         +0.096    0                0      949,563
33 Clean make signoff,      SIGNOFF PASS +0.243    0         +0.096    0                0      949,563
spares and ECO 2
34 ECO 3, Metal2 to Metal4  Route        not run   not run   not run   137 (global, b)  1,134  not read
35 ECO 3, Metal2 to Metal5  Fill         -11.001   -56.233   +0.23     0                0      not read
36 ECO 3, no XOR spares     Fill         -11.576   -48.062   not read  0                0      not read
38 ECO 3, one driver a net  Fill         -10.717   -53.176   not read  0                0      not read
39 ECO 3, BUF8 on long nets Fill         -15.042   -76.131   not read  0                0      not read
40 ECO 3 sign-off (38)      SIGNOFF FAIL -12.353   -62.61    +0.096    0                0      949,560
41a ECO 3, flags            Fill         -5.104    -20.055   not read  0                0      not read
41b ECO 3, patch for depth  Fill         +0.265    0         not read  0                0      not read
41d ECO 3, load in estimate Fill         +0.265    0         not read  0                0      not read
41f ECO 3, branches         Fill         +0.265    0         not read  0                0      949,560
41g ECO 3, Metal2 to Metal4 Fill         +0.265    0         not read  0                0      not read
42 ECO 3 sign-off (41f)     Sign-off     +0.243    0         +0.096    0                0      949,560
43 Clean make signoff,      SIGNOFF PASS +0.243    0         +0.096    0                0      949,563
six levels
44 Base, before fill        Density      not run   not run   not run   not run          55     not read
44 ECO 3, before fill       Density      not run   not run   not run   not run          52     not read
45d Base, first full fill   Fill timing  +0.002    0         not read  not run          162    not read
45d ECO 3, first full fill  Fill timing  -0.316    -1.274    not read  not run          n/a    not read
45m ECO 3, guarded nets     Fill timing  +0.021    0         not read  not run          n/a    not read
46 Base, committed fill     Fill timing  +0.049    0         +0.067    not run          n/a    not read
46 ECO 3, committed fill    Fill timing  +0.021    0         +0.072    not run          n/a    not read
47a Base sign-off, 45m fill SIGNOFF FAIL +0.280    0         +0.089    0                52,927 858,841
47b Base sign-off, 45n fill SIGNOFF OPEN +0.280    0         +0.089    0                1      858,841
48 ECO 3 sign-off, 45n fill SIGNOFF OPEN +0.243    0         +0.096    0                1      949,563
49 Clean make signoff,      SIGNOFF OPEN +0.243    0         +0.096    0                1      949,563
release 1.5, ECO 3
51 Trial, ECO 3's RTL in    Sign-off     +0.435    0         +0.097    0                0      943,240
the final flow, no fill
51 Base, repairs, first     Sign-off,    +0.317    0         +0.092    0                1      861,850
clocked reset               fill
51 Base, early close,       Fill timing  +0.043    0         +0.066    not run          n/a    not read
clock repair
51 Final, early close,      Fill timing  +0.0003   0         +0.079    not run          n/a    not read
clock repair
52 Clean make signoff,      SIGNOFF OPEN +0.317    0         +0.091    0                1      861,918
release 2.0, base
52 Clean make signoff,      SIGNOFF OPEN +0.240    0         +0.109    0                1      945,890
release 2.0, final
=========================== ============ ========= ========= ========= ================ ====== ==========

2 Records
=========

The records are the following.

============================== ===================================================
File                           Subject
============================== ===================================================
``00_cell_count.rst``          Cell counts, the lane count and the chain split
``01_baseline.rst``            First placement of the real RTL
``02_placement_repair.rst``    Repair after global placement, first trial area
``03_outline.rst``             Outline from the trial run
``04_channels.rst``            Tier channels and channel B density
``05_clock_gating.rst``        Clock gates in synthesis, equivalence, final outline
``06_final.rst``               Final run through clock tree, routing and GDS
``07_eco.rst``                 Electrical ECO after routing, clock tap fanout
``08_first_signoff.rst``       First whole sign-off of run 06's layout
``09_base_signoff.rst``        Whole sign-off of the base layout, SIGNOFF PASS
``10_lanes_and_area.rst``      Lane count, area rework and the outline
``11_opening_and_depth.rst``   Nets through the tier-2 opening and logic depth
``12_scan_enable.rst``         scan_en timed in the shift mode
``13_base_second_signoff.rst`` Whole sign-off of the reworked base
``14_final_layout.rst``        Final revision in the base's frame, runs a to i
``15_final_signoff.rst``       Whole sign-off of the final revision
``16_area_and_frame.rst``      Layout area of the base, a smaller core margin
``17_clean_signoff.rst``       make signoff from a clean checkout, both revisions
``18_area_in_frame.rst``       Layout area of both revisions in the frozen frame
``19_clean_signoff.rst``       make signoff from a clean checkout after run 18
``20_strong_window.rst``       Strong group in the base's four-row window
``21_final_weight.rst``        Final revision laid out at the base's weight
``22_final_signoff.rst``       Whole sign-off of the final revision of run 21
``23_clean_signoff.rst``       make signoff from a clean checkout of release 1.1
``24_eco1_layout.rst``         ECO 1 on the routed final revision, routes a to c
``25_eco1_bench.rst``          ECO 1 bench with and without the patch
``26_eco1_signoff.rst``        Whole sign-off of ECO 1
``27_clean_signoff.rst``       make signoff from a clean checkout of release 1.2
``28_spare_level.rst``         Spare groups in ECO 1's layout, placements a to d
``29_eco2_layout.rst``         ECO 2 with spare cells and metal alone, a to d
``30_eco2_bench.rst``          ECO 2 bench with and without the patch
``31_spares_signoff.rst``      Whole sign-off of the spare level
``32_eco2_signoff.rst``        Whole sign-off of ECO 2's layout b, equiv fails
``33_clean_signoff.rst``       make signoff from a clean checkout of release 1.3
``34_eco3_layout.rst``         ECO 3 with spare gates and flops, runs 34 to 39
``37_eco3_bench.rst``          ECO 3 bench with and without the patch
``40_eco3_signoff.rst``        Whole sign-off of ECO 3's layout of run 38
``41_eco3_closure.rst``        ECO 3 closes setup, runs 41a to 41h
``42_eco3_signoff.rst``        Whole sign-off of ECO 3's layout of run 41f
``43_clean_signoff.rst``       make signoff from a clean checkout of release 1.4
``44_density_before_fill.rst`` Density of the base and ECO 3 before fill
``45_fill_runs.rst``           Fill of the base and ECO 3, runs 45a to 45n
``46_fill_timing.rst``         Timing of the base and ECO 3 with their fill
``47_base_fill_signoff.rst``   Whole sign-off of the base with its fill
``48_eco3_fill_signoff.rst``   Whole sign-off of ECO 3 with its fill, and the
                               comparison of the filled production levels
``49_clean_signoff.rst``       make signoff from a clean checkout of release 1.5
``50_reset_release.rst``       Recovery and removal behind synthesis's SV-265 warnings
``51_repair_layouts.rst``      Both revisions laid out anew with the repairs
``52_clean_signoff.rst``       make signoff from a clean checkout of release 2.0
============================== ===================================================
