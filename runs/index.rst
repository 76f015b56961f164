.. =============================================================================
.. index.rst - table of SCU implementation runs
.. =============================================================================

==========
SCU runs
==========

The following table lists every run that decided something. WNS and TNS are
setup at the slow corner with ideal clocks, hold is at the fast corner, and
area is the standard-cell area with the utilization as the specification
defines it. Overflow is global placement's overflow up to R10 and global
routing's from R11. DRC is the router's marker count, for R19, which was
stopped, after its last whole iteration.

======  ==========  ==========  ============  ======================  ===========  ===========  ==========  =====  ===========================  ==================================
Run     Commit      Level       Stage         WNS core / link / ring  TNS core     Hold         Overflow    DRC    Area, utilization            Record
======  ==========  ==========  ============  ======================  ===========  ===========  ==========  =====  ===========================  ==================================
R01     bf97bbf     scu_link    placement     +0.600 / +0.013 / -     0            not run      not kept    -      505,069 µm², 63.4%           ``r01_link_first_place.rst``
R02     bf97bbf     scu_link    synthesis     -                       -            -            -           -      17,210 cells at depth 3      ``r02_stage_depth.rst``
R03     ce42822     scu         placement     -4.618 / +1.417 /       -5,013.8 ns  not run      not kept    -      1.63 mm² synthesized,        ``r03_top_first.rst``
                                              +20.416                                                              62.5% of a 578 µm strip
R04     2b88f88     scu         bench         -                       -            -            -           -      9 of 10 runs pass            ``r04_bench_first.rst``
R05     b6b679a     scu_link    placement     +1.091 / +1.047 / -     0            -0.168 ns    0.193       -      492,983 µm², 54.4%           ``r05_link_second_place.rst``
R06     9cd821f     scu         placement     -1.696 / +1.154 /       -987.4 ns    not run      not kept    -      1.12 mm², 62.9% of a         ``r06_top_second_place.rst``
                                              +20.445                                                              582 µm strip
R07     43f9169     both        bench,        -                       -            -            -           -      10 of 10 runs pass;          ``r07_bench_and_mutants.rst``
                                mutants                                                                            mutants 24/30, 11/20
R08     ed73ee1     scu         placement     -1.350 / +1.305 /       -300.4 ns    not run      not kept    -      1.11 mm², 61.2% of a         ``r08_top_third_place.rst``
                                              +20.424                                                              590 µm strip
R09     166f87e     scu         placement     +0.007 / +1.313 /       0            not run      not kept    -      1.10 mm², 60.2% of a         ``r09_top_registered_grants.rst``
                                              +20.546                                                              590 µm strip
R10     a04a1b9     scu         placement     +0.130 / +1.432 /       0            not run      not kept    -      38,290 cells w/o buffers     ``r10_top_fanout_copies.rst``
                                              +20.388                                                              and ties
R11     0954073     scu_link    routed,       +0.617 / -0.432 / -     -0.527 ns    -0.271 ns    0           0      559,271 µm², 57.4%           ``r11_link_route.rst``
                                GDS                                                                             
R12     c8ad1bd     scu         global        -1.169 / -2.022 /       -52.0 ns     -0.150 ns    0           -      1.23 mm², 56.2% of the       ``r12_top_route.rst``
                                route         +20.405                                                              strip
R13     357b45e     both        bench,        -                       -            -            -           -      10 of 10 runs pass;          ``r13_bench_review_cases.rst``
                                mutants                                                                            mutants 87/70%, 90/90%
R14     7b27670     scu_link    sign-off      -1.041 / hold -0.175    -32.5 ns     -0.175 ns    0           0      559,271 µm², 57.4%           ``r14_link_first_signoff.rst``
                                              (signoff)
R15     147fabb     scu_link    ECO           +0.629 / -0.063 / -     -0.178 ns    +0.029 ns    0           0      +83 delay cells              ``r15_link_eco.rst``

R16     9d84e99     scu_link    routed,       +0.617 / -0.432 / -     -0.527 ns    -0.271 ns    0           0      559,271 µm², 57.4%           ``r16_link_rebuild.rst``
                                GDS                                                                             
R17     bfdb046     scu_link    ECO           +0.627 / -0.281 / -     -0.549 ns    +0.030 ns    0           0      560,893 µm², 57.5%           ``r17_link_eco.rst``

R18     9d84e99     scu_link    tree trial,   +0.347 / -0.767 / -     -11.5 ns     -0.156 ns    0           -      555,141 µm²                  ``r18_link_tree_trial.rst``
                                global route
R19     82b946e     scu         detailed      +0.106 / -0.680 /       0 (core)     +0.030 ns    0           2,457  1.25 mm², 56.1% of the       ``r19_top_route_stalled.rst``
                                route,        +21.151 (global                                                      strip
                                stopped       route)                                                            
R20     c50d76d     scu_link    sign-off,     -0.969 (signoff)        -8.48 ns     -0.041 ns    0           0      560,893 µm², 57.5%           ``r20_link_signoff.rst``
                                recorded
R21     c50d76d     scu         routed,       -0.896 / -0.059 /       -16.5 ns     -0.368 ns    0           2,355  1.24 mm², 55.8% of the       ``r21_top_route.rst``
                                GDS           +21.031                                                              strip
R22     c50d76d     both        bench,        -                       -            -            -           -      10 of 10 runs pass;          ``r22_ring_starvation.rst``
                                mutants,                                                                           scu control 15 of 20
                                gatesim
R23     0b49bd8     both        reset check   -                       -            -            -           -      36 of 36 outputs known       ``r23_reset_x_syntax.rst``
R24     c628da8     scu         routed,       -0.684 / -0.018 /       -            -0.193 ns    0           6      56.2% of the strip           ``r24_top_grid_stacks.rst``
                                grid trial    +21.0 (flow)
R25     00c751f     scu_link    ECO, two      +0.513 / +0.190 / -     0            +0.027 ns    0           0      562,235 µm², 57.6%           ``r25_link_eco_signoff_rc.rst``
                                rounds        (sign-off's RC)
R26     00c751f     scu_link    sign-off,     +0.190 (signoff)        0            +0.027 ns    0           0      562,235 µm², 57.6%           ``r26_link_signoff_pass.rst``
                                recorded,
                                PASS
R27     9a1870f     scu         routed, ECO   -0.096 / -0.619 /       -0.353 ns    +0.031 ns    0           0      1.24 mm², 56.3% of the       ``r27_top_route_eco.rst``
                                two rounds,   +21.768 (sign-off's                                                  strip
                                GDS           RC)
R28     e105b1b     scu         sign-off,     -0.096 / -0.619 /       -0.353 ns    +0.031 ns    0           0      1.24 mm², 56.3% of the       ``r28_top_signoff.rst``
                                recorded      - (signoff)                                                          strip
R29     98434eb     scu_link    tree and      +0.173 / +0.991 / -     0            -0.073 ns    0           -      560,336 µm², 56.4%           ``r29_link_freeze_clock_plan.rst``
                                global        (global route,
                                route trials  trial 3)
R30     98434eb     scu         tree trial    -0.57 / - / -           -15.1 ns     +0.023 ns    -           -      3,835 level buffers          ``r30_top_port_level_trial.rst``
R31     1be6e0c     scu_link    trunk route   -                       -            -            -           0      trunks 444 to 138            ``r31_clock_trunk_rule.rst``
                                trials
R32     2d94b3c     scu_link    routed, ECO,  +0.650 / +0.114 / -     0            +0.030 ns    0           0      552,864 µm², 55.7%           ``r32_link_freeze_route.rst``
                                trunk repair  (sign-off's RC)
R33     89ce43b     scu         global route  -2.066 / +0.951 /       -233.8 ns    -0.128 ns    5 gcells;   -      1.26 mm², strip 4,213.6 x    ``r33_top_freeze_route.rst``
                                              +21.595                                           74 after a                 570.8 µm
                                                                                                reroute
R34     7f1dd13     both        bench,        -                       -            -            -           -      11 of 11 runs pass;          ``r34_bench_restart_survivors.rst``
                                mutants                                                                            scu 86.7% / 80%
R35     89ce43b     scu_link    sign-off,     +0.114 (signoff)        0            +0.029 ns    0           0      552,864 µm², 55.7%           ``r35_link_freeze_signoff.rst``
                                recorded,
                                PASS
R36     ca9f9e1     scu         global route  -0.048 / +0.524 /       -0.055 ns    +0.031 ns    0           -      1.25 mm², strip 56.0%        ``r36_top_groute_strip.rst``
                                              +21.585
R37     ca9f9e1     scu_link    sign-off,     +0.114 (signoff)        0            +0.029 ns    0           0      552,864 µm², 55.7%           ``r37_link_release_bars.rst``
                                release
                                bars, PASS
R38     51481db     scu         routed, ECO   -0.735 / +0.827 /       -17.9 ns     -0.181 ns    0           4      1.26 mm², strip 56.3%        ``r38_top_route_eco_early_views.rst``
                                round 1;      +21.769
                                round 2
                                stopped
R39     1b6dc26     scu         routed, ECO   -2.630 / +0.803 /       -505.9 ns    -0.042 ns    0           104    1.26 mm², strip 56.1%        ``r39_top_routed_views.rst``
                                round 1       +21.770
                                (routed
                                -1.637)
R40     f812dbb     scu         routed, ECO   -0.359 / +0.802 /       -0.99 ns     -0.010 ns    0           276    1.26 mm², strip 56.2%        ``r40_top_fitted_parasitics.rst``
                                round 1;      - (routed
                                round 2 cut   -0.355)
                                off
R41     3b88049     both        mutants       -                       -            -            -           -      scu 86.7% / 80%;             ``r41_bench_survivors.rst``
                                                                                                                   scu_link 90% / 95%
R42     3b88049     both        rebuilt from  -0.355 / +0.802 /       -7.8 ns      -0.003 ns    0           2      1.26 mm², strip 56.2%;       ``r42_clean_signoff.rst``
                                empty build;  +21.77 (scu                                                          scu_link PASS again
                                scu_link      routed, sign-off
                                sign-off      as a diagnostic)
                                PASS; scu
                                routed, ECO
                                unfinished
R43     d96cd31     scu         ECO, cells    -0.004 / +0.802 /       -0.004 ns    +0.028 ns    0           147    1.26 mm², strip 56.3%        ``r43_top_eco_locked.rst``
                                locked; two   +21.77 (round 2)
                                rounds;
                                trunk
                                clean-up
                                stalled
R44     d96cd31,    scu         rebuilt from  -0.223 / +0.816 /       -0.274 ns    +0.031 ns    0           0      1.26 mm², strip 56.4%        ``r44_top_rebuild_eco.rst``
        2037a0e                 power grid;   +21.76 (signoff)
                                ECO, four
                                rounds;
                                sign-off
                                FAIL
R45     7096431     scu         closing       +0.084 / - / - (trial   0            +0.031 ns    0           0      -                            ``r45_top_closing_rounds.rst``
                                round tried   on R44's round 5)
                                on R44's
                                database;
                                machine shut
                                down
R46     ef39654,    both        rebuilt from  +0.123 / +0.114 /       0            +0.031 ns    0           0      1.26 mm², strip 56.4%;       ``r46_clean_rebuild.rst``
        169e705                 empty build;  +21.763 (flat,                                                       scu_link PASS again
                                closing       sign-off)
                                rounds; scu
                                sign-off
                                fails only
                                on stale
                                rows
R47     c2146d5     both        make signoff  +0.123 / +0.114 /       0            +0.031 ns    0           0      1.26 mm², strip 56.4%;       ``r47_make_signoff.rst``
                                from an       +21.763 (flat,                                                       SIGNOFF PASS both; trunks
                                empty build   sign-off)                                                            18, port spread open
                                folder
R48     c2146d5     both        port spread   not timed               -            -            -           -      partition spread 0.189 to    ``r48_port_spread_trials.rst``
                                trials:                                                                            0.314 ns after post-route
                                level                                                                              levelling; level balancing
                                balancing,                                                                         no change
                                post-route
                                levelling
R49     c2146d5     both        release runs  as R47                  0            +0.031 ns    0           0      SIGNOFF PASS both,           ``r49_release.rst``
                                                                                                                   release 1.0
R50     676689e     scu         port          -0.387 / +0.819 /       -8.116 ns    -0.010 ns    0           0      1.26 mm², strip 56.3%;       ``r50_port_level.rst``
                                levelling,    +21.779 (final,                                                      port spread 0.194 to 0.324
                                final and     before ECO);                                                         ns (R47's flow 0.227 to
                                ECO, sign-    +0.153 / +0.114 in                                                   0.575 ns); 0.199 to 0.504
                                off           sign-off, all                                                        ns closed; sign-off fails
                                              but record                                                           the record only
R51     008a0f4     scu         trunk step    +0.152 (flow, on its    0            +0.030 ns    -           0      as R50; trunk rule 0 of      ``r51_trunk_fixed.rst``
                                with fixed    extraction)                                                          1,791 (R50: 20), padding 0,
                                trunks on                                                                          free tracks 0
                                R50's closed
                                database
R52     008a0f4     both        make signoff  +0.100 / +0.114 /       0            +0.031 ns    0           2      as R47; trunks 0, but        ``r52_trunk_step_signoff.rst``
                                with the      +21.763 (sign-off,                                                   patches lost and two trunk
                                trunk step    flat)                                                                shorts: scu SIGNOFF FAIL
R53     b41dd92     scu         trunk rounds  +0.095 / +0.114 /       0            +0.031 ns    0           0      as R47; trunks 0 of 1,802;   ``r53_trunk_rounds_signoff.rst``
                                and sign-off  +21.763 (sign-off,                                                   SIGNOFF PASS scu
                                              flat)
R54     757d7bd     both        bench cases,  -                       -            -            -           -      recovery run fails on the    ``r54_recovery_faults.rst``
                                crossings                                                                          frozen RTL, passes after
                                                                                                                   the mends; crossings entry
                                                                                                                   likewise
R55     a3b2cb1     scu_link    layout, ECO,  +0.159 (sign-off)       0            +0.030 ns    0           0      562,419 um2, 56.3%;          ``r55_link_recovery_layout.rst``
                                sign-off                                                                           SIGNOFF PASS scu_link
R56     757d7bd     scu         tree, global  -1.113 / +0.548 /       -27.6 ns     +0.017 ns    9,142       -      1.38 mm2, about 63% of       ``r56_top_layout_stopped.rst``
                                route,        +21.471 (tree stage)                              gcells,            the strip
                                stopped                                                         stopped
R57     335929d     scu         trials to     -0.365 / +0.555 /       -1.5 ns      +0.018 ns    0 at a       -      1.31 mm2, 55.6% of the       ``r57_top_trials.rst``
                                tree and      +21.500 (tree stage)                              Metal3 of          158-row strip
                                global route                                                    0.05
R58     335929d     both        make          -1.300 / +0.129 /       -314.1 ns    +0.030 ns    0           -      1.35 mm2, strip 57.3%;       ``r58_top_route_timing.rst``
                                signoff,      +21.315 (global route                                                SIGNOFF PASS scu_link
                                stopped in    stage)
                                top's route
R59     f4f56b2     both        make          -0.494 / +0.725 /       -25.0 ns     -0.152 ns    0           508    1.34 mm2, strip 57.1%;       ``r59_top_layout.rst``
                                signoff; top  +21.612 (top routed,                                                 SIGNOFF PASS scu_link
                                routed, ECO   before its ECO)                                                      (recorded)
                                running
R60     173ac15     scu         global        -0.904 / +0.554 /       -92.4 ns     +0.020 ns    12,026      -      1.34 mm2, strip 56.8%        ``r60_top_groute_overflow.rst``
                                route,        +21.481 (tree stage)                                                 (tree stage)
                                stopped
R61     02d7a4a     scu         placement,    -                       -            -            -           -      -                            ``r61_top_place_grt.rst``
                                placer
                                stopped
R62     02d7a4a     scu_link    sign-off      +0.159 / met / -        0            +0.030 ns    0           0      1,707,441 µm² die;           ``r62_link_signoff.rst``
                                                                                                                   SIGNOFF PASS (recorded)
R63     a1a11bf     scu         ECO round 1   -9.206 / +0.722 /       -6,180.6 ns  -2.166 ns    -           0      67,752 cells, strip 57.2%    ``r63_eco_route_trial.rst``
                                trial on      +21.611 (after the
                                R59's top     round)
R64     e8ea22a     both        layouts       +0.144 / +0.726 /       0            +0.031 ns    0           0      68,012 cells, strip 56.8%;   ``r64_top_pin_order.rst``
                                rebuilt;      +21.566 (after the                                                   SIGNOFF PASS scu_link
                                top routed,   closing rounds)
                                ECO chain
R65     e8ea22a     scu         sign-off,     met in sign-off         0            met          0           0      SIGNOFF FAIL: size (45,229   ``r65_top_signoff.rst``
                                own checks                                                                         cells against 39,000), drc
                                                                                                                   (1 NW.b1 marker)
======  ==========  ==========  ============  ======================  ===========  ===========  ==========  =====  ===========================  ==================================

Hold in R05 is before the clock tree; the tree stage of the partition met hold
at +0.025 ns after 572 hold buffers, with the faults listed in its record.
