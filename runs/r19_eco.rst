Runs 19 and 20: the clip flag as an ECO on release 1.1
======================================================

Release 1.2 adds row tag bit 4, the clip flag, to the routed release 1.1
layout (specification, Release 1.2 ECO). The ECO of these runs had 8 gates
and one removed cell. Run 23 replaced it by a plan of 6 gates and no
removal, and release 1.2 is run 24's. These runs built the ECO from
``make eco-layout``, signed it off at the release bars (run 19) and recorded
its figures (run 20). The figures come from commit ``23fb4c4`` with the
changes up to ``c6c29fb``, which touch the ECO's views and checks and not
its layout.

Start
-----

The release 1.1 layout was rebuilt in ``build/tsp`` at 8 threads from the
repository's own RTL and scripts, after the clock slew repair and net
snapshot had moved into ``flow/repair.tcl``. Its final DEF has the release's
SHA-256:

::

  eco: build/tsp/final.def is release 1.1's final DEF (129220ca2708)

``make eco-start-selftest`` turns one filler cell of that DEF and runs the
same comparison, which refuses it (``a0c92d2da84d, not release 1.1's
129220ca2708: the start differs from the release``).

Plan
----

``scripts/eco_plan.py`` compared the released netlist with the patched RTL's
synthesis (29,051 cells) on 4,096 random patterns in 30 s. Of 15,544 compare
points (14,102 register inputs, 227 clock-gate enables, 1,136 memory inputs,
79 outputs), exactly the two that the specification names differ:

::

  changed  register u_tx_east.tp_tag[4]$_DFF_PP0_ pin D
  added    register u_reint.result_clipped$_DFF_P_

The plan adds 8 gates and the register, and reuses 11 released nets: eight
of the saturation compares in front of ``difference_held`` and
``averaged``, the readback select, ``result_valid`` and the readback tag's
bit 4. It moves one pin (``tp_tag[4]``'s D, from ``_21675_``) and removes the
gate that drove it, ``_43413_``, which then drives nothing. The patched
netlist matched the new one on a second set of patterns. The plan follows
the new netlist's own structure, so it is not the smallest circuit: an AND
would replace ``eco_4`` and ``eco_5``, and one a21o onto the old select would
replace ``eco_7``, ``eco_8`` and the removal.

``make eco-plan-selftest`` plants a swapped gate in front of
``u_config.dropped_beats[12]`` and deletes ``u_config.g_readback[2].tag_held[4]``
in copies of the released netlist: the planner reports the first as a
changed point that the change does not name, and stops on the second. With
release 1.1's own netlist as the reference it finds no point.

Layout
------

Trials on the start with a plan of three cells found three problems before
the real plan ran:

* Every leaf of the result word's clock drives eight registers, the kit's
  fanout limit, so the new register needs a leaf buffer of its own. Placed
  beside the register, 260 um from its parent, the buffer's wire raised the
  slew on its parent net from 0.082 to 0.143 ns on the router's extraction,
  the clock slew repair then upsized ``clkbuf_2_0__f__00267_`` from buf_4 to
  buf_8, and the frozen check failed on the clock tree. Beside its sibling
  leaf buffers, the new buffer leaves that net at its old slew.
* The router's hold repair padded 21 port paths of release 1.1 that met hold
  (RSZ-9495 after RSZ-0033). The repair now runs only where hold is missed.
* Holding every cell with dont_touch stopped hold repair on a clock gate's
  net (RSZ-3003). Locked placement alone keeps the start cells in place.

The real plan then took 40 s from plan to GDS. The patch stage placed the
new cells at their connections' centres, where the reused nets of four
channels lie up to 430 um apart, and routed 26 nets again:

::

  eco: leaf buffer eco_clock_leaf_9 (sg13g2_buf_4) on clknet_2_0__f__00267_ for u_reint.result_clipped$_DFF_P_
  eco: u_reint.result_clipped$_DFF_P_ on eco_clock_leaf_net_9, shifting from u_reint.result_data\[15\]$_DFF_P_ into u_config.g_readback\[2\].value_held\[15\]$_DFF_P_
  eco: 26 nets touched

The repair stage found no clock driver over its aim on the patched clock
nets, and setup (+0.77 ns) and hold (+0.15 ns) met on the router's
extraction, so it added no buffer and routed nothing again. The final DEF has
SHA-256 ``d81e7847edb0``, and ``make eco-layout`` rebuilt it byte for byte.
``runs/tsp_eco.png``, drawn by ``make eco-picture`` (``scripts/picture_eco.py``), shows the added cells and what they connect to.

Sign-off
--------

Run 19, ``make eco-signoff ECO_SIGNOFF_ARGS="--release -j 8"``, passed every
check but the record, for which ``runs/signoff.csv`` had no row yet:

::

  PASS  frozen       7 of 7 items passed, 376 s
  PASS  equiv        6 of 6 items passed, 225 s
  PASS  rtl          7 of 7 items passed, 729 s
  PASS  goals        10 of 10 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tsp_eco: run once with --record, and commit it
  SIGNOFF FAIL tsp_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Run 20, ``signoff run signoff/tsp_eco.toml --record --only
function,logic,layout,timing,project``, wrote the 19 figures of
``tsp_eco``: 28 passed.

==================================  ===============  ===============
Figure                              Release 1.1      ECO (run 19)
==================================  ===============  ===============
cells added, removed                --               10, 1
cells resized, moved                --               0, 0
nets rerouted                       --               30
setup, func slow                    +0.791 ns        +0.791 ns
hold, func fast                     +0.130 ns        +0.130 ns
setup, hold in shift                +1.243, +0.146   +1.230, +0.146
power on the workload               28.334 mW        28.335 mW
IR drop                             0.077%           0.077%
cell area                           742,926 um2      743,058 um2
registers                           7,051            7,052
==================================  ===============  ===============

The equivalence check proved all 7,052 registers' next states, 79 outputs
and 1,136 memory inputs of the patched layout equal to the patched RTL's
netlist. The flag's own worst paths, from ``make eco-paths``:

::

  func   slow_1p08V_125C  setup     1.231  u_reint.g_channel[2].difference_held[1]$_DFF_P_/Q -> u_reint.result_clipped$_DFF_P_/D
  func   fast_1p32V_m40C  hold      0.240  u_config.g_readback[2].tag_held[4]$_DFF_P_/Q -> u_tx_east.tp_tag[4]$_DFF_PP0_/D

The ECO's views and own checks then ran on run 19's layout. Scan shift
through every chain (881 and 882 flops), four-state reset, global advance
(100%, 2.62 ns of slack), clock spread (0.403 ns) and transition (0.163 ns at
``clkbuf_leaf_6__00486_/A``, none over 0.18 ns), layout and the views'
timing passed. The views' read-back failed on one item: the GDS had been
streamed again from the same DEF after the sign-off, and the stream is not
byte for byte repeatable, so it was not the file that sign-off judged. The
release run repeats all of them in order.
