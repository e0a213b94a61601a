Run 11: release 1.0
===================

The release run is ``make signoff SIGNOFF_ARGS="--release -j 12"`` in a
fresh clone of commit ``711a846``, with an empty build folder: synthesis,
the layout to GDS, the whole sign-off at its release bars in both modes,
then the hand-off views from the same final database and the project's own
checks, which read every view back. It took 16 minutes:

::

  PASS  slack        39 of 39 items passed, 153 s
  PASS  clocks       10 of 10 items passed, 268 s
  PASS  power        3 of 3 items passed, 460 s
  PASS  ir           2 of 2 items passed, 546 s
  PASS  lvs          10 of 10 items passed, 737 s
  PASS  drc          3 of 3 items passed, 807 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  checks: checks-shift PASS
  checks: checks-reset PASS
  checks: checks-advance PASS
  checks: checks-clocks PASS
  checks: checks-layout PASS
  checks: views-check PASS
  checks: checks-view-timing PASS

The final DEF of the clone is byte for byte the one of run 10, on which the
record was written (SHA-256 ``d5c09d4a394d``). The sign-off command refuses
``--record`` together with ``--release`` ("CI and releases compare figures
with the record; write it in a run of your own"), so ``runs/signoff.csv``
comes from the recording run of run 10 and the release's record check
compared against it. Every item passed, so ``signoff/pending`` holds
nothing.

Read-back of the views
----------------------

``views-check`` read every view in ``build/tsp/views/`` back against the
layout that the run judged:

::

  views: build/tsp/final.def is the file that sign-off judged (d5c09d4a394d)
  views: build/tsp/final.gds is the file that sign-off judged (a1a80677451a)
  views: build/tsp/views/tsp.gds sha256 a1a80677451a
  views: abstract tsp, class BLOCK, size 2192.16 x 1107.54 um
  views: abstract has 197 signal pins, 111 on the west edge and 86 on the east edge as required
  views: supply pin VDD on TopMetal1, 29 straps
  views: supply pin VSS on TopMetal1, 29 straps
  views: obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
  views: tsp_slow_1p08V_125C.lib has 197 ports, 107 with setup, 106 with hold and 87 with clock-to-output arcs
  views: tsp_fast_1p32V_m40C.lib has 197 ports, 107 with setup, 106 with hold and 87 with clock-to-output arcs
  views: tsp.v (without physical-only cells): module tsp, 197 ports, 38377 instances, 0 of them physical-only
  views: tsp_physical.v (with physical-only cells): module tsp, 197 ports, 123045 instances, 84668 of them physical-only
  views: pin order lists 197 pins
  views: timer_slow_func.log: every driver annotated, constraints read, worst setup slack +0.970 ns, hold +0.280 ns
  views: timer_slow_shift.log: every driver annotated, constraints read, worst setup slack +1.340 ns, hold +0.280 ns
  views: timer_fast_func.log: every driver annotated, constraints read, worst setup slack +3.290 ns, hold +0.130 ns
  views: timer_fast_shift.log: every driver annotated, constraints read, worst setup slack +2.910 ns, hold +0.130 ns
  views: PASS, source, gds, lef, liberty, netlist, pins, timer read back

Each read-back then failed on its bad copy, on the planted fault: another
layout in the report, a GDS with a TopMetal2 line, an abstract with
``tp_valid`` on Metal2 and ``scan_in[3]`` missing, a timing view without the
setup arc of ``afe_data[5]``, a netlist short of one buffer, a pin order with
``tp_kind`` on the north edge, a SPEF with a renamed net, an SDC that sources
another file, and a DEF with a pin off the edges.

The timer slack in the read-back comes from the views' own SPEF, rounded to
10 ps, and is not a sign-off figure.

Timing views against the block
------------------------------

``checks-view-timing`` timed the abstract and each Liberty view in a wrapper
with the port budgets, and compared each port group's worst slack with the
sign-off run's own tables. Every figure is 3 to 7 ps harder in the view, as
the 5 ps guard band intends (ns, difference in ps):

=========  =====  ===============  ===============  ===============  ===============
Group      Check  slow view        slow sign-off    fast view        fast sign-off
=========  =====  ===============  ===============  ===============  ===============
west_in    setup  2.353 (-4)       2.358            3.886 (-7)       3.894
west_in    hold   0.315 (-6)       0.320            0.174 (-6)       0.179
afe_ready  setup  2.966 (-7)       2.973            3.839 (-6)       3.845
afe_ready  hold   1.072 (-4)       1.075            0.349 (-4)       0.354
east_out   setup  2.445 (-7)       2.452            3.359 (-6)       3.365
east_out   hold   0.621 (-3)       0.624            0.209 (-4)       0.214
scan_in    setup  3.827 (-4)       3.831            4.391 (-5)       4.396
scan_in    hold   0.436 (-6)       0.442            0.183 (-5)       0.188
scan_out   setup  2.715 (-7)       2.722            3.438 (-6)       3.444
scan_out   hold   0.656 (-6)       0.661            0.243 (-4)       0.247
=========  =====  ===============  ===============  ===============  ===============

The slow west_in setup figure of the block comes from the check's own block
session, because the worst path from those inputs is not the worst at its
endpoint and so is not in the sign-off table. That session meets all 772 port
rows of the sign-off tables within 0.8 ps. With a view whose ``afe_ready``
clock-to-output tables are scaled by 0.8, the comparison failed: "slow
afe_ready setup: the view is easier than sign-off by 626 ps".

Not compared: shift mode, the typical corner, and ``clk_core``,
``rst_core_n``, ``scan_en`` and ``test_mode``.

Density and the kit's extra rules
---------------------------------

``make density`` in the same clone found no layer above a maximum density,
and Activ, Metal1 to Metal5 and both top metals below their minimums, in
91 s. It failed on its bad layout (a Metal3 window at 87.5%). The figures
are in the integration notes. ``make density-rules`` on the same layout in
run 10 flagged the same minimums through the kit's own density deck, and no
maximum, with the main DRC rules clean.

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules
out. They ran apart on the same GDS in the same clone (``signoff run
signoff/tsp.toml --only drc -j 8 --out build/signoff/drc-extra``, without
``--release``), and passed in 42 minutes:

::

  PASS  drc          3 of 3 items passed, 2503 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

Figures
-------

==============================  =====================================
Figure                          Run 11
==============================  =====================================
setup, function, slow           +0.982 ns (shift +1.339 ns)
hold, fast                      +0.135 ns (both modes)
clock skew (own check)          0.425 ns, limit 0.6 ns
mean clock arrival              1.720 ns slow, 0.753 ns fast
placed cells                    38,373
utilization                     56.9%
power on the workload           42.15 mW
static IR drop                  0.099% (1.19 mV)
==============================  =====================================
