Run 29: a smaller hold margin on shift paths (not adopted)
==========================================================

Release 1.3's layout holds 3,379 hold cells (``make hold-cells``, run 27).
``scripts/hold_cells.py`` follows each chain to the pins that it delays:

::

  hold cells: 3379 in 2885 chains
  hold cells by endpoint:
      2417   71.5%  scan input of a flop
       525   15.5%  SRAM input
       276    8.2%  data input of a flop
       106    3.1%  data input of a flop + scan input of a flop

2,170 of the chains run from a flop's Q through hold cells alone to the next
flop's SCD. Sign-off's fast corner in shift mode, read on run 27's extracted
layout, gives those paths at least +0.142 ns of hold slack (median +0.192
ns). Taking each
chain's own delay off leaves between +0.031 and +0.189 ns (median +0.141 ns):
every one of them would meet hold without its cells. They were inserted
because the flow repairs every path to its hold margin of 0.15 ns, which the
SRAM inputs need, and a plain Q-to-SCD hop between two gated branches has
about 0.14 ns. The SRAM inputs (525 cells) are the paths that the margin was
set for, and the data inputs (276) are short register-to-register paths
between branches of the gated tree.

Run 29 tried, in a clone of commit ``b1e283c``, two hold repairs in place of
one at the clock tree and at the routed ECO: the first with the SCD timing
checks disabled and the full margin, the second with them enabled and a
margin of 0.05 ns. At the clock tree, the function paths took 626 cells
where both took 1,736 together. The routed ECO's repair then found 18
endpoints 4 ps under the margin and inserted 1,112 cells on the
reintegration's data inputs to lift its worst to +0.172 ns:

::

  [INFO RSZ-0046] Found 18 endpoints with hold violations.
      final |      57 |    1112 |            0 |    +0.6% |   0.172 |   0.000 | u_reint.g_column\[2\].g_word\[1\].entry\[9\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 1112 hold buffers.

==================================  ===============  ===============
Figure                              Run 27           Run 29
==================================  ===============  ===============
hold cells                          3,379            3,024
on scan inputs, data inputs         2,417, 276       1,210, 1,136
on SRAM inputs                      525              616
cells, with the spares              39,342           38,987
setup (func slow)                   +0.845 ns        +0.880 ns
hold, func and shift (fast)         +0.127, +0.134   +0.104, +0.104
==================================  ===============  ===============

Run 29's figures come from its own ``signoff run --only slack``. The smaller
shift margin halved the scan inputs' cells, but the routed repair moved most
of the saving onto data inputs, for 355 cells fewer in all. That gain did not
justify another release run, and release 1.3 keeps the single repair. A
repair that stops at the violating endpoints, or a margin of 0.1 ns at the
routed stage, where the extraction tracks sign-off, is left open.
