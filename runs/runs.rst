Runs
====

Each row is one run of the flow on the full design (LANES = 8). From run 37
on, setup is the 140 MHz grade's (7.143 ns). Setup and
hold are read at the slow and fast corners with 5% OCV and the layout
constraints, whose clock is still ideal before the clock tree. Overflow is
that of a global route of the placed design with the flow's layer
adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). Area is the
cell and macro area over the core of 2,355,795 um2.

===  =============  ========  ========  =========  =============  ============  =======================  ============================================
Run  Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow       DRC           Area (um2, utilization)  Record
===  =============  ========  ========  =========  =============  ============  =======================  ============================================
1    placement      +0.67     0.00      -0.58      16,115 tracks  --            1,278,522 (54%)          `first placement <r01_first_placement.rst>`_
2    placement      +0.68     0.00      -0.59      0              --            1,278,297 (54%)          `Metal5 straps <r02_metal5_straps.rst>`_
3    routed         +0.755    0.00      +0.014     --             0             not recorded             `first route <r03_first_route.rst>`_
4    routed         +0.798    0.00      +0.105     --             0 (2 in DRC)  1,327,293 (56%)          `port buffers <r04_port_buffers.rst>`_
5    routed         +0.924    0.00      +0.089     --             0 (0 in DRC)  1,331,462 (56.5%)        `pin-edge gap <r05_pin_edge_gap.rst>`_
6    sign-off       +0.924    0.00      +0.089     --             0 (0 in DRC)  1,331,462 (56.5%)        `whole sign-off <r06_full_signoff.rst>`_
7    sign-off       +0.875    0.00      +0.097     --             0 (0 in DRC)  1,330,408 (56.5%)        `release run <r07_release.rst>`_
8    sign-off       +0.875    0.00      +0.126     0              0 (0 in DRC)  1,340,420 (56.9%)        `portable flow, ECO <r08_portable_eco.rst>`_
9    sign-off       +0.875    0.00      +0.126     0              0 (0 in DRC)  1,340,420 (56.9%)        `release bars <r09_release.rst>`_
10   sign-off       +0.982    0.00      +0.135     0              0 (0 in DRC)  1,341,603 (56.9%)        `views, clock input buffer <r10_views.rst>`_
11   sign-off       +0.982    0.00      +0.135     0              0 (0 in DRC)  1,341,603 (56.9%)        `release 1.0 <r11_release.rst>`_
12   sign-off       +0.982    0.00      +0.135     1 track        0 (0 in DRC)  1,341,603 (56.9%)        `power of release 1.0 <r12_power_baseline.rst>`_
13   routed         --        --        --         --             0             not recorded             `addressed bank <r13_addressed_bank.rst>`_
14   placement      +0.29     0.00      --         --             --            1,282,849 (54%)          `clock structure <r14_clock_structure.rst>`_
15   sign-off       +0.791    0.00      +0.129     2 tracks       0 (0 in DRC)  1,343,035 (57.0%)        `first sign-off of 1.1 <r15_first_signoff.rst>`_
16   sign-off       +0.791    0.00      +0.130     2 tracks       0             1,343,336 (57.0%)        `record of 1.1 <r16_record.rst>`_
17   sign-off       +0.791    0.00      +0.130     2 tracks       0 (0 in DRC)  1,343,336 (57.0%)        `release 1.1 <r17_release.rst>`_
18   bench          --        --        --         --             --            --                       `clip flag on the bench <r18_clip_bench.rst>`_
19   ECO sign-off   +0.791    0.00      +0.130     --             0 (0 in DRC)  1,343,468 (57.0%)        `ECO of release 1.2 <r19_eco.rst>`_
20   ECO sign-off   +0.791    0.00      +0.130     --             0             1,343,468 (57.0%)        `ECO of release 1.2 <r19_eco.rst>`_
21   sign-off       +0.593    0.00      +0.140     --             0 (0 in DRC)  1,345,676 (57.1%)        `patched RTL, whole flow <r21_new_rtl.rst>`_
22   ECO sign-off   +0.791    0.00      +0.130     --             0 (0 in DRC)  1,343,468 (57.0%)        `first release run of the ECO <r22_release.rst>`_
23   ECO sign-off   +0.791    0.00      +0.130     --             0             1,343,468 (57.0%)        `six gates instead of eight <r23_eco_merge.rst>`_
24   ECO sign-off   +0.791    0.00      +0.130     --             0 (0 in DRC)  1,343,468 (57.0%)        `release 1.2 <r24_release.rst>`_
25   sign-off       +0.876    0.00      +0.147     3 tracks       0             1,348,888 (57.2%)        `spare cells, first plan <r25_spares.rst>`_
26   sign-off       +0.845    0.00      +0.127     1 track        0 (0 in DRC)  1,353,186 (57.4%)        `pairs beside their readers <r25_spares.rst>`_
27   sign-off       +0.845    0.00      +0.127     1 track        0 (0 in DRC)  1,353,186 (57.4%)        `release 1.3 <r27_release.rst>`_
28   ECO sign-off   +0.845    0.00      +0.127     --             0 (0 in DRC)  1,353,186 (57.4%)        `metal-only revision step <r28_metal_dryrun.rst>`_
29   sign-off       +0.880    0.00      +0.104     --             0             1,349,868 (57.3%)        `smaller shift hold margin <r29_hold_margin.rst>`_
30   ECO sign-off   +0.845    0.00      +0.127     --             0             1,353,186 (57.4%)        `ROW_CLIPPED on spare cells <r30_row_clipped_eco.rst>`_
31   ECO sign-off   +0.845    0.00      +0.127     --             0 (0 in DRC)  1,353,186 (57.4%)        `release 1.4 <r31_release.rst>`_
32   placement      +0.53     0.00      --         --             --            1,298,217 (55%)          `release 1.4's function folded in <r32_fold.rst>`_
33   read           --        --        --         --             --            --                       `release 1.3's area by class, hold gap <r33_area_classes.rst>`_
34   sign-off       +0.874    0.00      +0.088     --             0             1,330,652 (56.5%)        `trial layouts of 1.5, record <r34_trials.rst>`_
35   sign-off       +0.874    0.00      +0.088     --             0 (0 in DRC)  1,330,652 (56.5%)        `release 1.5 <r35_release.rst>`_
36   read           -0.290    -55.82    --         --             --            --                       `release 1.5 at 140 MHz <r36_grade_cause.rst>`_
37   sign-off       +0.162    0.00      +0.091     --             0             1,328,866 (56.4%)        `trial layouts at 140 MHz <r37_grade_trials.rst>`_
38   sign-off       +0.162    0.00      +0.091     --             0 (0 in DRC)  1,328,866 (56.4%)        `release 1.6 <r38_release.rst>`_
39   ECO sign-off   +0.132    0.00      +0.091     --             0             1,328,866 (56.4%)        `QUEUE_STALL on spare cells <r39_queue_stall_eco.rst>`_
40   ECO sign-off   +0.132    0.00      +0.091     --             0 (0 in DRC)  1,328,866 (56.4%)        `release 1.7 <r40_release.rst>`_
41   sign-off       +0.277    0.00      +0.072     --             0             1,325,658 (56.3%)        `reset at clock edges, trials <r41_reset_trials.rst>`_
42   sign-off       +0.277    0.00      +0.072     --             0 (0 in DRC)  1,325,658 (56.3%)        `release 1.8 <r42_release.rst>`_
===  =============  ========  ========  =========  =============  ============  =======================  ============================================

Runs 8 to 11 give the overflow of the routing stage's global route. Hold is
negative in the placed runs because hold repair waits for the
clock tree, and the SRAM inputs need up to 1.05 ns of hold at the slow
corner. Routed runs give sign-off's slack on extracted wires at all three
corners and both modes. DRC gives the router's own violation count, and in
brackets the count from sign-off's DRC deck where it ran.

``signoff.csv`` holds sign-off's main figures for its record check. Its
``tsp`` and ``tsp_140`` rows are written by ``signoff run signoff/tsp.toml
--record`` and ``signoff run signoff/tsp_140.toml --record`` (run 37, trial
D, every check but the DRC decks, whose figures the record does not hold),
its ``tsp_eco`` rows by ``signoff run signoff/tsp_eco.toml --record``
(run 23) and its ``tsp_metal`` rows by ``signoff run signoff/tsp_metal.toml
--record`` (run 28), never by hand. Release 1.3's figures were within the
record check's bounds of release 1.1's ``tsp`` rows, which were kept until
run 34.

Runs 25 to 29 are release 1.3's, from the sources with the clip flag folded
in and the revision field. Runs 25 and 29 signed off only some groups
(structure, placement, routing and slack in run 25, slack in run 29), and
run 29 was made in a clone and not adopted. Run 26 is the development
layout of ``make signoff`` at the release bars, whose final DEF run 27
rebuilt byte for byte (SHA-256 ``6f8249ae8b89``). Run 28 is a metal-only
ECO on run 27's layout, recorded and not released. The area counts the
spare cells.

Runs 39 and 40 are release 1.7, a metal-only ECO on run 38's layout, so
they have no global route of their own. Run 39 is the working layout and
the record runs, and run 40 is the release run from a clean clone.

Runs 30 and 31 are release 1.4, a metal-only ECO on run 27's layout, so
they have no global route of their own. Run 30 is the working layout, whose
sign-off left out the bench groups and the decks. Run 31 is the release
run, from a clean clone; its first attempt stopped on the record check's
endpoint counts, which were then written, and the run was made again from
a new clone.

Run 32 took the sources with release 1.4's function folded in, and
ID.REVISION 0x16, through detailed placement in CI's clean clone. No global
route ran, and hold waits for the clock tree.

Runs 19, 20, 22, 23 and 24 are the ECO of release 1.2 on the routed release
1.1 layout, so they have no global route of their own, and their slack is
sign-off's on the patched layout. Runs 19 to 22 made the first plan (8 gates,
one removed cell), and runs 23 and 24 the merged one (6 gates). Run 21 took the patched RTL through the
whole flow on its own. Run 18 ran the patched bench only.

The RTL was frozen at commit ``425dedc``, the last RTL change before run 5,
and runs 5 to 12 were made on it. Release 1.1 changed the RTL at commit
``624eca4`` (the addressed accumulator bank and the configuration's
isolation), and runs 13 to 17 were made on that RTL. Run 12 rebuilt run
11's layout, whose routing stage ends with 1 track of global-route overflow
that detailed routing resolves, where runs 8 to 11 recorded 0. Run 13 read
power only, and run 14 is a set of layout experiments judged at placement
and after the tree, whose slack the table gives for the flow kept. From run 8 on, the die and core are fixed
in the floorplan settings. Run 10 ran sign-off without DRC and LVS for its
record, and DRC with the density rules apart, which found no rule broken
but the minimum densities.
