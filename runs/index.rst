.. ============================================================================
.. index.rst : Sabal-MXU run table
.. ============================================================================

====
Runs
====

The RTL of release 2.2 is frozen at commit 54e6599, the revision register
on the RTL of release 2.1. The reset mends of run r38 changed it at commit
8f3e000, and METAL rose to 1 at commit cbf37d6 (run r40). The RTL of
release 2.1 is frozen at commit f778ec1, the clock gates of runs r27 and r28
on the RTL of release 2.0. That RTL is frozen at commit 0195adb, after the
1.25 GHz grade's changes (run r23) and their review. Releases 1.0 to 1.2
used the RTL frozen at commit d3cefd2 and release 1.1's ECO on it.

Every run that decided something is listed in the table below, failed runs
included, with a record of its own. Slack is at SS with 5% OCV and the
specification's uncertainty. Placed runs use ideal clocks, since no clock tree
is built before the tree stage. Overflow and DRC are blank where the run
stopped before global and detailed routing; the layouts of r28 were judged
after the routed ECO, and their global route overflow was not recorded.
Area is the cell area of the level's own cells, without the tiles at the
top, from the run's sign-off report; the top's runs before r08 kept no such
figure. The rows of run r34 give the flow's own routed timing of the top at
800 ps, setup at SS and hold at FF, and the overflow of the first global
route; the layouts r34k and r34m are signed off in run r35, and the others
were not signed off. The rows of run r38 give the same figures; its
layouts a to c were not signed off, and layout b's routed timing was not
read.

===  ================================  =========  ========  ========  =========  ========  ===  ==========  ================================
Run  What                              Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  ================================  =========  ========  ========  =========  ========  ===  ==========  ================================
r01  Tile, ENTRIES 8, first synthesis  synthesis  +4 (est)  0                                   1,281.5     `r01 <r01_first_synthesis.rst>`_
r01  Tile, ENTRIES 16, synthesis       synthesis  0 (est)   0                                   1,418.5     `r01 <r01_first_synthesis.rst>`_
r02  Tile, ENTRIES 8, placed           placement  +48.3     0                                               `r02 <r02_tile_placement.rst>`_
r02  Tile, ENTRIES 16, in_b on north   placement  +42.0     0         +9.3                                  `r02 <r02_tile_placement.rst>`_
r02  Tile, ENTRIES 16, in_b on east    placement  +25.9     0         +3.9                      1,605.0     `r02 <r02_tile_placement.rst>`_
r03  Tile to GDS, first sign-off       GDS        +22.6     0         +12.8      0         0    1,735.8     `r03 <r03_tile_gds.rst>`_
r04  Top, first placement              placement  -616      n/a                                             `r04 <r04_top_placement.rst>`_
r04  Top, strips held, mouths blocked  placement  +26.5     0                    0                          `r04 <r04_top_placement.rst>`_
r05  Top to GDS, layout checks         GDS        +23.0     0         +7.0       0         0                `r05 <r05_top_gds.rst>`_
r06  Tile whole sign-off, PASS         GDS        +22.6     0         +12.8      0         0    1,735.8     `r06 <r06_signoff.rst>`_
r06  Top rebuilt, checks               GDS        +24.3     0         +6.9       0                          `r06 <r06_signoff.rst>`_
r07  Flat timing, top scan, CI         GDS        +15.9     0         +6.2       0                          `r07 <r07_own_checks.rst>`_
r08  Top whole sign-off, PASS          GDS        +24.3     0         +6.9       0         0    3,380.5     `r08 <r08_top_signoff.rst>`_
r09  Top clock rebalanced, PASS        GDS        +12.4     0         +5.1       0         0    3,372.9     `r09 <r09_top_clock.rst>`_
r10  make signoff, clean checkout      GDS        +12.4     0         +5.1       0         0    3,372.9     `r10 <r10_clean_signoff.rst>`_
r11  Flat timing, every pair           GDS        +12.4     0         +5.1       0         0    3,372.9     `r11 <r11_crossing_pairs.rst>`_
r12  Port hold trimmed, top sign-off   GDS        +36.9     0         +5.1       0         0    3,354.0     `r12 <r12_closure.rst>`_
r13  make signoff, tile                GDS        +22.6     0         +12.8      0         0    1,735.8     `r13 <r13_clean_signoff.rst>`_
r13  make signoff and handoff, top     GDS        +36.9     0         +5.1       0         0    3,354.0     `r13 <r13_clean_signoff.rst>`_
r14  Release 1.0, tile                 GDS        +22.6     0         +12.8      0         0    1,735.8     `r14 <r14_release.rst>`_
r14  Release 1.0, top                  GDS        +36.9     0         +5.1       0         0    3,354.0     `r14 <r14_release.rst>`_
r15  Tile design bench, tile sign-off  GDS        +22.6     0         +12.8      0         0    1,735.8     `r15 <r15_tile_bench.rst>`_
r15  Top power, drop, levels           GDS                                                      3,354.0     `r15 <r15_tile_bench.rst>`_
r16  Release 1.0.1, tile               GDS        +22.6     0         +12.8      0         0    1,735.8     `r16 <r16_release.rst>`_
r16  Release 1.0.1, top                GDS        +36.9     0         +5.1       0         0    3,354.0     `r16 <r16_release.rst>`_
r17  ECO of release 1.1, top           GDS        +36.8     0         +4.0       0         0    3,366.6     `r17 <r17_depth_eco.rst>`_
r18  Release 1.1, tile                 GDS        +22.6     0         +12.8      0         0    1,735.8     `r18 <r18_release.rst>`_
r18  Release 1.1, released top         GDS        +36.9     0         +5.1       0         0    3,354.0     `r18 <r18_release.rst>`_
r18  Release 1.1, ECO top              GDS        +36.8     0         +4.0       0         0    3,366.6     `r18 <r18_release.rst>`_
r19  1.2 top, first layout             GDS        +12.7     0         +1.0       0         0    3,401.8     `r19 <r19_full_layout.rst>`_
r19  1.2 top, move at placement        GDS        +22.2     0         +1.9       0         0                `r19 <r19_full_layout.rst>`_
r19  1.2 top, move after routing       GDS        +12.7     0         +1.0       0         0    3,401.8     `r19 <r19_full_layout.rst>`_
r19  1.2 top, move at scan and after   GDS        +36.7     0         +2.6       0         0    3,398.5     `r19 <r19_full_layout.rst>`_
r20  Benches at 889 and 800 ps         RTL                                                                  `r20 <r20_bench_periods.rst>`_
r21  Tile at 800 ps                    placement  +24.1     0         +7.1                      1,637.2     `r21 <r21_grade_placement.rst>`_
r21  Top at 800 ps                     placement  -118.7    -118.7               0.097                      `r21 <r21_grade_placement.rst>`_
r22  Release 1.2, tile                 GDS        +22.6     0         +12.8      0         0    1,735.8     `r22 <r22_release.rst>`_
r22  Release 1.2, top                  GDS        +36.7     0         +2.6       0         0    3,398.5     `r22 <r22_release.rst>`_
r23  Tile, compressors, estimate       synthesis  -38.8     -1,939                              1,484.7     `r23 <r23_grade_rtl.rst>`_
r23  Tile, Booth rows, estimate        synthesis  -31.5     -1,840                              1,403.4     `r23 <r23_grade_rtl.rst>`_
r23  Tile, 183 rows, 800 ps            placement  +5.6      0                                               `r23 <r23_grade_rtl.rst>`_
r23  Top, 800 ps, chains as stitched   placement  -129.8    -169.3                                          `r23 <r23_grade_rtl.rst>`_
r23  Top, setup pass after stitching   placement  +56.5     0                                               `r23 <r23_grade_rtl.rst>`_
r24  Tile of 182 rows, top drop        GDS        +43.0     0         +0.0       0         0                `r24 <r24_grade_layout.rst>`_
r24  Top, before the ECO hold repair   GDS        +1.4      0         -2.7       0         0                `r24 <r24_grade_layout.rst>`_
r24  Top, readout pairs 16.2 ps        GDS        +10.8     0         +9.6       0         0                `r24 <r24_grade_layout.rst>`_
r24  Tile, both grades, PASS           GDS        +21.7     0         +13.8      0         0    1,691.4     `r24 <r24_grade_layout.rst>`_
r24  Top, both grades, PASS            GDS        +13.3     0         +8.4       0         0    3,274.2     `r24 <r24_grade_layout.rst>`_
r25  Release 2.0, tile, both grades    GDS        +21.7     0         +13.8      0         0    1,691.4     `r25 <r25_release.rst>`_
r25  Release 2.0, top, both grades     GDS        +13.3     0         +8.4       0         0    3,274.2     `r25 <r25_release.rst>`_
r26  Release 2.0 power, three cases    GDS                                                      3,274.2     `r26 <r26_power_baseline.rst>`_
r27  Top, all gates in register tree   GDS        -43.8     -170.5                                          `r27 <r27_gated_layout.rst>`_
r27  Top, P0 and R4 gated, early taps  GDS        -38.8     -4,109.5                                        `r27 <r27_gated_layout.rst>`_
r27  Top, modulus copies gated         GDS        -109.9    -1,959.8                                        `r27 <r27_gated_layout.rst>`_
r27  Tile, gated, both grades, PASS    GDS        +20.1     0         +12.6      0         0    1,716.5     `r27 <r27_gated_layout.rst>`_
r27  Top, gated, both grades, PASS     GDS        +5.3      0         +4.1       0         0    3,952.1     `r27 <r27_gated_layout.rst>`_
r27  Top, Barrett gates in the tree    GDS        -17.0     n/a       -60.0                                 `r27 <r27_gated_layout.rst>`_
r28  Top, hold on routed layout only   GDS        +8.3      0         +6.2                 0                `r28 <r28_power_closure.rst>`_
r28  Top, bank walk and scan order     GDS        +4.5      0         +2.7                                  `r28 <r28_power_closure.rst>`_
r28  Top, few-cells repair, BUFx2      GDS        +10.9     0         +2.5                 0                `r28 <r28_power_closure.rst>`_
r28  Tile, 10 ps hold margin inside    GDS        +19.5     0         +8.2                 0                `r28 <r28_power_closure.rst>`_
r28  Top, new tile, pair balance       GDS        -18.3     -1,089.1  +12.4                0                `r28 <r28_power_closure.rst>`_
r28  Top, R0 leaves of their own       GDS        -0.7      -0.7      +12.4                0                `r28 <r28_power_closure.rst>`_
r28  Top, routed setup repair          GDS        +6.3      0         +8.8                 0                `r28 <r28_power_closure.rst>`_
r29  Clean top, lane 3 R1 short        GDS        -8.9      -9.1      +10.9                0                `r29 <r29_release.rst>`_
r29  Clean top, shift hold reg_clk     GDS        +14.8     0         -15.4                0                `r29 <r29_release.rst>`_
r29  Release 2.1, tile, both grades    GDS        +19.5     0         +8.2       1         0    1,691.2     `r29 <r29_release.rst>`_
r29  Release 2.1, top, both grades     GDS        +11.9     0         +5.2       153       0    3,467.2     `r29 <r29_release.rst>`_
r30  Top, taps by wire share (a1)      GDS        +19.4     0         +11.6                                 `r30 <r30_crossing_skew.rst>`_
r30  Top, sizes step apart, PASS (a9)  GDS        +7.3      0         +6.1                 0    3,497.9     `r30 <r30_crossing_skew.rst>`_
r30  Top, groups within 2.5 ps (b5)    GDS        +10.6     0         +11.6      159       0    3,494.5     `r30 <r30_crossing_skew.rst>`_
r31  Release 2.1, tile, both grades    GDS        +19.5     0         +8.2       1         0    1,691.2     `r31 <r31_release.rst>`_
r31  Release 2.1, top, both grades     GDS        +6.3      0         +6.2       159       0    3,494.5     `r31 <r31_release.rst>`_
r32  2.1 recorded, tile, both grades   GDS        +19.5     0         +8.2       1         0    1,691.2     `r32 <r32_release_record.rst>`_
r32  2.1 recorded, top, both grades    GDS        +6.3      0         +6.2       159       0    3,494.5     `r32 <r32_release_record.rst>`_
r33  2.1 clean checkout, tile          GDS        +19.5     0         +8.2       1         0    1,691.2     `r33 <r33_clean_signoff.rst>`_
r33  2.1 clean checkout, top           GDS        +6.3      0         +6.2       159       0    3,494.5     `r33 <r33_clean_signoff.rst>`_
r34  2.2 top, spares and revision (a)  GDS        +9.3      0         +10.2      39        0                `r34 <r34_spares_layout.rst>`_
r34  Top, ports, mouths closed (b)     GDS        +13.1     0         +11.7      1         0                `r34 <r34_spares_layout.rst>`_
r34  Top, density 0.55 (c, d)          GDS        +10.5     0         +10.9      0         0                `r34 <r34_spares_layout.rst>`_
r34  Top, 220 spare gates (e)          GDS        +10.3     0         +11.8      0         0                `r34 <r34_spares_layout.rst>`_
r34  Top, density 0.50 (g)             grt                                       15,019                     `r34 <r34_spares_layout.rst>`_
r34  Top, padding in placement (h)     grt                                       1,357                      `r34 <r34_spares_layout.rst>`_
r34  Top, output port nets (f, k)      GDS        +12.2     0         +11.4      0         0                `r34 <r34_spares_layout.rst>`_
r34  Top, no moves in repair (l, m)    GDS        +9.6      0         +11.6      0         0                `r34 <r34_spares_layout.rst>`_
r35  2.2 recorded, tile, both grades   GDS        +26.3     0         +8.5       0         0    1,714.8     `r35 <r35_signoff_record.rst>`_
r35  2.2 recorded, top, both grades    GDS        +13.5     0         +7.4       0         0    3,419.1     `r35 <r35_signoff_record.rst>`_
r36  Revision bit 8 in metal, a copy   GDS                                        0         0                `r36 <r36_metal_revision.rst>`_
r37  Release 2.2, tile, both grades    GDS        +26.3     0         +8.5       0         0    1,714.8     `r37 <r37_release.rst>`_
r37  Release 2.2, top, both grades     GDS        +13.5     0         +7.4       0         0    3,419.1     `r37 <r37_release.rst>`_
r38  Mended RTL laid out again (a)     GDS        +11.8     0         +12.0      4         0                `r38 <r38_reset_mends.rst>`_
r38  Core and port regions (b)         GDS                                       2         0                `r38 <r38_reset_mends.rst>`_
r38  South strip cut at column 0 (c)   GDS        +6.3      0         +11.7      0         0                `r38 <r38_reset_mends.rst>`_
r38  Mends on 2.2's spares, top        GDS        +9.6      0         +11.4      0         0    3,419.1     `r38 <r38_reset_mends.rst>`_
r39  Mends signed off, tile, both      GDS        +26.3     0         +8.5       0         0    1,714.8     `r39 <r39_mends_signoff.rst>`_
r39  Mends signed off, top, both       GDS        +13.5     0         +7.4       0         0    3,419.1     `r39 <r39_mends_signoff.rst>`_
r40  METAL 1, failed on old synthesis  GDS        +13.5     0         +7.4       0         0    3,419.1     `r40 <r40_metal_revision.rst>`_
r40  METAL 1 signed off, tile, both    GDS        +26.3     0         +8.5       0         0    1,714.8     `r40 <r40_metal_revision.rst>`_
r40  METAL 1 signed off, top, both     GDS        +13.5     0         +7.4       0         0    3,419.1     `r40 <r40_metal_revision.rst>`_
===  ================================  =========  ========  ========  =========  ========  ===  ==========  ================================
