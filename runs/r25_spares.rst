Runs 25 and 26: spare cells and the revision field
==================================================

Release 1.3 starts from the sources with the clip flag folded in and the ID
register's revision field drawn in tie cells (commit ``d928829``). Both runs
took that RTL through the whole flow with spare cells. Synthesis kept all 16
revision ties (29,179 cells, 7,052 registers). The flow now takes about
three minutes from synthesis to the final DEF at 8 threads, and three runs
from the floorplan on gave byte-identical DEFs and netlists at every stage.

Expected lines that the revision field changed
----------------------------------------------

With ID at 0x54535013, ``make cases`` regenerated the cases from the model,
and exactly these expected readback lines changed (file, line, before and
after). The cases added since, ``clip_reset`` and ``bad_clip_reset``, read
0x54535013 from the start.

::

  tests/cases/bad_expect.rdbk line 3: 000020000000054535001 -> 000020000000054535013
  tests/cases/clipping.rdbk line 3: 000020000000054535001 -> 000020000000054535013
  tests/cases/config.rdbk line 3: 000020000000054535001 -> 000020000000054535013
  tests/cases/config.rdbk line 11: 0000a0000000054535001 -> 0000a0000000054535013
  tests/cases/config.rdbk line 36: 000230000000054535001 -> 000230000000054535013
  tests/cases/first_frame.rdbk line 3: 000020000000054535001 -> 000020000000054535013
  tests/cases/framing.rdbk line 3: 000020000000054535001 -> 000020000000054535013
  tests/cases/memory.rdbk line 3: 000020000000054535001 -> 000020000000054535013
  tests/cases/pacing.rdbk line 3: 000020000000054535001 -> 000020000000054535013
  tests/cases/reset.rdbk line 3: 000020000000054535001 -> 000020000000054535013
  tests/cases/workload.rdbk line 3: 000020000000054535001 -> 000020000000054535013

Run 25: the first plan
----------------------

The first plan put 24 groups of 26 cells on a 280 x 360 um lattice. That was
1.61% of the routed cells, since the routed layout holds about 39,000 cells
and not the 31,000 of the plan's first estimate, so 6 groups went into the
middle of the lattice cells of the east half's band (780 cells, 1.99%). The
revision pairs stood in one fixed block of two rows at (1107, 601) um, where
a trial placement had put the ID register's read logic. Buffer removal after
scan stitching had deleted the 8 unused ties on a first try
(``scan: 8 idle buffers and ties removed``) until it skipped kept cells.

The layout closed (sign-off's slack check: setup +0.876 ns, hold +0.147 ns),
and sign-off's structure, placement and routing checks passed with nothing
said of the spares. The review of the plan (design review, RS-1 to RS-9)
found on this layout that the read logic had moved 130 to 220 um away from
the pairs once the spares were in, so every bit net ran on Metal4. The spare
check of run 26, run afterwards on run 25's layout, gives:

::

  spares: FAIL revision bit 0: u_config.u_revision.g_bit[0].u_high lies 142.32 um from its reader _27971_, over 10 um
  spares: FAIL revision bit 7: u_config.u_revision.g_bit[7].u_low lies 216.96 um from its reader _28344_, over 10 um
  spares: revision bit 0 net _06078_ on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3

A step of the revision would then have changed Metal4 and Via3, which the
metal-only plan excludes. 12 groups had also moved into the rows in front of
the SRAM pin edges.

Run 26: pairs beside their readers
----------------------------------

The pairs are now placed after the timing-driven global placement, each
abutted pair beside the gate that reads its bit, fixed and kept out of
repair with its net. The groups keep ten rows clear of every SRAM pin edge,
and each group has a second MUX2 (27 cells). The spare check measures the
spacing to a whole group and checks the pairs.

::

  revision: bit 0 pair at 1148.16 608.58, its tie-high 3.74 um from the reader _27971_ (sg13g2_a22oi_1)
  revision: bit 7 pair at 1069.92 608.58, its tie-low 3.47 um from the reader _28344_ (sg13g2_a22oi_1)
  final: 39342 cells with the spares, 38532 without, 810 spares (2.06% of the cells)
  final: utilization 57.4% with the spares, 57.0% without (cells 752776 um2, spares 9199 um2, macros 600410 um2)
  spares: farthest row site from a whole group, Manhattan to its farthest cell corner: 340.5 um at 289.7 1094.3 (group 16), bound 350 um

After routing, five bit nets lie on Metal1 and Metal2 and three on Metal1 to
Metal3, 2.4 to 5.8 um from their readers. The SRAM paths lost nothing:

==================================  ===============  ===============
Figure                              Run 25           Run 26
==================================  ===============  ===============
spare groups, cells                 30, 780          30, 810
share of all cells (without ties)   1.99% (1.46%)    2.06% (1.53%)
utilization, floorplan              53.8% (53.5%)    53.9% (53.5%)
utilization, routed                 57.2% (56.9%)    57.4% (57.0%)
revision pair to reader             132 to 217 um    2.4 to 5.8 um
bit net layers                      up to Metal4/5   Metal1 to Metal3
setup, hold (sign-off, func)        +0.876, +0.147   +0.845, +0.127
hold cells                          3,259            3,379
==================================  ===============  ===============

Utilization is given with the spares and, in brackets, without them.

Run 26 was then signed off at the release bars in ``build/tsp``
(``make signoff SIGNOFF_ARGS="--release -j 8"``, 22 minutes):
``SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels,
faults``. Three own checks failed on it: the advance, clock and view
read-back checks refused every SPEF, because the timer counts the 570 spare
outputs and the 8 unused ties' outputs, which drive nothing and get no
parasitics, as unannotated drivers. They now count those apart (commit
``b1e283c``), and a SPEF of release 1.1 read on this layout still fails
them with 3,332 drivers without parasitics. All eight own checks then
passed.
