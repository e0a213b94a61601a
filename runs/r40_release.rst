Run 40: release 1.7
===================

Release 1.7 is commit ``ed4835c``. Its release run was ``make
eco-metal-release THREADS=8 SIGNOFF_ARGS="-j 3"`` in a clean clone with an
empty build folder (``build`` linked to an empty folder under
``/var/cache``) and an empty HOME, on 15 cores, in 74 minutes. It ran
the revision self-test, the patched bench at 8 and 4 lanes at 8.333 and
7.143 ns with its bad inputs, the change's mutants at both lane counts and
their proof, rebuilt release 1.6 and checked its final DEF, rewired and
routed the change, and signed off four configurations at the release bars
side by side. It then wrote and read back release 1.7's views, ran the own
checks at 140 MHz and the views' timing at 120 MHz, the metal path's
self-tests, the pin frame, the mask comparison and the picture, the kit's
density deck and, beside the rest from the start of the sign-offs, its
extra DRC rules on release 1.7's GDS.

Two earlier release runs stopped. The first, of commit ``498eba0``,
signed off the rebuilt release 1.6 without its GDS, so its drc and
lvs items had no file; the target now builds both GDS files first. The
second, of ``f9472d0``, was stopped before its sign-offs, because the own
checks, tried meanwhile on run 39's layout, failed in three bad copies of
the spare check that were written for release 1.4's change (commit
``ed4835c``).

Plan and change
---------------

The specification (Release 1.7) gives the plan, and the connection list
``eco/queue_stall.tcl`` the change: nine spare cells of group 11 (two MUX2,
the register, two NAND2, the O21AI, two inverters and the AO21) and the
register of group 24, joined to ``_22571_``, ``_22354_``, ``_22363_``,
``net7001`` (``afe_valid``), ``_07611_``, ``net6487``, ``_06698_`` and
``_06973_`` and the reset leaf ``net6008``.

::

  eco: build/tsp/final.def is release 1.6's final DEF (0e987833be8d)
  eco: revision 0x17 to 0x18, 4 nets moved
  eco: 25 nets rewired, 8 of them new
  eco: patched, changed points: 0
  eco: patched, added registers: 0
  equivalence: exit 0
  def_splice: 8 new nets: eco_nco_step_read eco_queue_full eco_queue_hold eco_queue_stall_keep_n eco_queue_stall_next eco_queue_stall_read eco_queue_stall_read_n eco_queue_stall_set_n
  def_splice: PASS
  eco: unpatched, changed points: 16
  eco: unpatched, added registers: 2

The final DEFs have SHA-256 ``0e987833be8d`` (release 1.6 rebuilt) and
``4b1fcc1b1e33`` (release 1.7), the same as run 39's working layout and as
a second clean clone of ``498eba0``, which ran ``make build/eco/final.def
THREADS=8`` alone; the commits after it change no layout step.

Bench, mutants and proof
------------------------

::

  test=queue_stall    other_low_valid=531 queue_holds=61 queue_stalls=57 row_latency_max=46 ... status_reads=58 status_stall_checks=58 status_stall_reads=17  ok
  13 passed, 0 failed  (at 8 and at 4 lanes, at 8.333 and at 7.143 ns)
  test=bad_queue_stall ... failed as required
  queue stall mutants: 35 of 37 caught at 8 lanes, 2 equivalent (write_without_set write_clear_wins)
  queue stall mutants: 35 of 37 caught at 4 lanes, 2 equivalent (write_without_set write_clear_wins)
  proofs: queue stall lanes 8 PASS
  proofs: queue stall lanes 4 PASS
  proofs: queue stall control FAIL (as required)

Sign-off
--------

::

  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tsp_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       15 of 15 items passed, 413 s
  PASS  goals        13 of 13 items passed, 0 s
  figures: ... synth_cells=29404 ... power_mw=28.963 period_ns=8.333 setup_slack_ns=1.1571 hold_slack_ns=0.090758 ...
  SIGNOFF PASS tsp_metal: 31 passed; not applicable: rebuilt, levels, faults
  figures: ... power_mw=33.785 period_ns=7.143 setup_slack_ns=0.13203 hold_slack_ns=0.090758 ...
  SIGNOFF PASS tsp_metal_140: 31 passed; not applicable: rebuilt, levels, faults

The frozen check kept the base layers, ports, pins, pin order, outline,
placement, clock tree and every layer from Via3 up, and measured 0 cells
added, removed, resized and moved and 29 nets rerouted.

.. list-table:: Release 1.6 against release 1.7 (sign-off at the release bars, run 40)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.6, 120 MHz
     - 1.7, 120 MHz
     - 1.6, 140 MHz
     - 1.7, 140 MHz
   * - Setup, func and shift (slow)
     - +1.352, +1.157
     - +1.322, +1.157
     - +0.162, +1.157
     - +0.132, +1.157
   * - Hold, func and shift (fast), slow
     - +0.091, +0.099, +0.196
     - +0.091, +0.099, +0.196
     - the same
     - the same
   * - Cause register D: setup (slow), hold (fast)
     - --
     - +1.322, +0.428
     - --
     - +0.132, +0.428
   * - Sticky register D: setup, hold
     - --
     - +1.518, +0.363
     - --
     - +0.328, +0.363
   * - ``afe_ready`` D: setup, hold
     - +1.921, +0.308
     - +1.423, +0.309
     - +0.731, +0.308
     - +0.233, +0.309
   * - Queue's data bit 6 D: setup, hold
     - +2.495, +0.445
     - +2.161, +0.443
     - +1.305, +0.445
     - +0.971, +0.443
   * - Power on the workload (mW)
     - 28.961
     - 28.963
     - 33.783
     - 33.785
   * - Static IR drop, worst rail
     - 0.082% (0.98 mV)
     - 0.082% (0.98 mV)
     - 0.095% (1.14 mV)
     - 0.095% (1.14 mV)
   * - Wire length (um)
     - 2,196,255
     - 2,197,811
     - the same
     - the same

All slacks are in ns. The new registers' and the loaded endpoints' figures
are the worst path into each pin in the function mode (``scripts/eco_paths.py``
on each sign-off run).

Own checks and the rest
-----------------------

::

  checks: checks-shift PASS          (7083 flops, every one on a chain)
  checks: checks-reset PASS
  checks: checks-advance PASS
  checks: checks-clocks PASS
  checks: checks-layout PASS
  checks: checks-spares PASS         (spares: open pins 571, covered 0)
  checks: checks-spare-access PASS   (spare_access: 1932 of 1932 pins reached)
  checks: views-check PASS
  checks: checks-view-timing PASS    (20 of 20 figures at 140 MHz, and at 120 MHz)
  pin frame: PASS, die, rows and all 199 pins equal doc/pin_frame.txt
  mask_diff: instance placements: 120368 compared, 0 changed
  masks changed: Metal2, Via1, Via2, Metal3

The clock check gave release 1.6's figures: over the registers 0.195,
0.130 and 0.093 ns at slow, typical and fast, over every clock pin 0.831,
0.529 and 0.359 ns, each SRAM's lead 0.627 to 0.721 ns, and the worst clock
transition 0.170, 0.127 and 0.102 ns. Every one of the 120,364 standard-cell
placements (36,116 cells with logic, spares and ties, and 84,248 filler
cells) is release 1.6's, by a comparison of the two final DEFs, and the
mask comparison found the GDS's 120,368 placements equal.

The kit's extra DRC rules ran on release 1.7's GDS beside the sign-offs:
862 rules, 0 markers, in 3,137 s with ``-j 3``. The density deck ran 590
rules on the same GDS and flagged exactly the kit's minimum densities, as
for releases 1.3 and 1.4, since the block carries no fill: 48 markers in 12
rules, the global minimum of Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2 (one each) and the 800 um window minimum of Metal2 to Metal5 (ten
windows each). No maximum density is broken. The deck's verdict is FAIL
until the chip's fill is added.

::

  PASS  drc          3 of 3 items passed, 3137 s      (extra rules: ran 862 KLayout rules)
  FAIL  drc          3 of 15 items passed, 906 s      (density deck: ran 590 KLayout rules, density)
  fail rule/M2Fil.h 10 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'


.. image:: tsp_release17_eco.png
   :alt: Release 1.7's change: used spare cells and new wiring

Not run: a scan pattern generation for the new D inputs (RV17-10), and a
four-state simulation of a minimum reset with ``afe_valid`` high other than
the review's (RV17-9).
