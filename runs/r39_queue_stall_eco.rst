Run 39: STATUS.QUEUE_STALL on spare cells, the working layout
==============================================================

Run 39 is the development of release 1.7 in the working tree. It rebuilt
release 1.6 from its sources into a fresh folder (``make final THREADS=8``;
the start check found the final DEF to be the release's,
``0e987833be8d``), applied the change's patch to a copy, synthesized it and
ran the metal-only stage with the connection list ``eco/queue_stall.tcl``.
Each try of the stage took about two minutes.

Finding the nets
----------------

The queue cause is ``queue_hold`` of the cycle before, which release 1.6's
netlist does not hold as a net: synthesis merged it into ``afe_ready``'s
logic. A first plan rebuilt the cause from the queue and owed counts and the
request in the pin register (eight design nets and six gates) and came to
about 40 rerouted nets, over the target of 30. Reading the cone of
``afe_ready``'s D input gave ``_22571_`` (the request at the pins that makes
a third queued request or owed word the fourth) and the next counts' bit 2
(``_22354_``, ``_22363_``), from which two multiplexers rebuild
``queue_hold`` for a register. The other nets were found by their function
with the planner's comparison, on a copy of the RTL with probe registers on
``push``, ``pin_read``, ``write_status``, ``register_data[6]``, the address
0x06 decode and the queue's data bit 6.

Tries of the metal stage
------------------------

1. The registers' resets were taken from the nearest RESET_B nets
   (``net626``, ``net809``). The planner refused both: those nets hold the
   reset pins of registers without reset high. The nearest leaves of the
   reset tree, with only asynchronously reset registers on them, took their
   place.
2. The readback term went to input A1 of ``_29181_``, the AOI22 that
   qualifies data bit 6's register terms. The hold step refused it: held
   Metal2 of ``_06975_``, ``net2074`` and ``net6183`` covers that pin, and
   freeing the three nets would have taken the count to 31. The term moved
   one level earlier, to input C of the NAND3 ``_29180_``, which only its
   own net covers (an AO21 and two inverters instead of one AO21).
3. To stay within 30 nets, the cause register lost its reset (the
   specification, Release 1.7, gives the reason), so its RESET_B stays on the
   group's tie-high, and the reference RTL's register is written without
   reset too. The register's reference name changed with it
   (``$_DFF_P_``).
4. The stage passed:

::

  eco: revision 0x17 to 0x18, 4 nets moved
  eco: 25 nets rewired, 8 of them new
  eco: patched, changed points: 0
  eco: patched, added registers: 0
  equivalence: exit 0
  def_splice: 29 nets spliced from build/eco/9_metal_route.def into build/eco/9_metal_joined.def
  def_splice: layers changed: Metal1 Metal2 Metal3 Via1 Via2
  def_splice: PASS

The final DEF of the working layout has SHA-256 ``4b1fcc1b1e33``, and a
second build of the stage in the same folder gave the same file. The mask
comparison (``make eco-masks``) found Via1, Metal2, Via2 and Metal3 changed
and Metal1 the same, so every new Via1 lands inside a cell's Metal1 pin.

Sign-off without the bench groups
---------------------------------

``signoff run signoff/tsp_metal.toml`` and ``tsp_metal_140.toml`` with
``--only frozen,equiv,routing,antenna,slack,clocks,electrical,parasitics,corners,placement -j 4``
passed every item at both grades, with 29 nets rerouted and no cell
added, removed, resized or moved. The worst setup at 140 MHz moved from
release 1.6's SRAM read capture (+0.162 ns) to the new cause register
(+0.132 ns, from ``u_link_rx.pin_cfg`` through ``_22571_``):

.. list-table:: Endpoints that the change loads, function mode (run 38 against run 39's working layout)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - Setup 140 MHz, 1.6
     - Setup 140 MHz, ECO
     - Hold fast, 1.6
     - Hold fast, ECO
   * - cause register D (``spare_g11_sdfrbpq_1_0``)
     - --
     - +0.132 ns
     - --
     - +0.428 ns
   * - sticky register D (``spare_g24_sdfrbpq_1_0``)
     - --
     - +0.328 ns
     - --
     - +0.363 ns
   * - ``afe_ready`` D
     - +0.731 ns
     - +0.233 ns
     - +0.308 ns
     - +0.309 ns
   * - queue entries' data bit 6 D
     - +1.305 ns
     - +0.971 ns
     - +0.445 ns
     - +0.443 ns

The review (design review, R17-1 and RV17-1 to RV17-11) read this layout.
At that point the patch held the RTL and the revision alone, and the
existing config and memory cases failed on bit 6 (RV17-1). The patch now
holds the model, the testbench, the cases, the mutants and the proof, and
``make eco-bench`` passes every case at 8 and 4 lanes at 8.333 and 7.143
ns. ``make eco-mutants`` caught 35 of 37 mutants at each lane count, and
the proof answers the other two.

Line and toggle coverage of the new RTL lines was measured once on the
patched copy, with the simulator's coverage over all 13 cases at 8 and 4
lanes (26 runs): every line of the cause register, the set term, the sticky
bit's reset, write and hold branches and the STATUS read-back was hit, and
``queue_stall_cause``, ``queue_stall``, ``queue_stall_sticky`` and the new
``afe_valid`` input toggled both ways. That run is not a make target.
Sign-off's coverage check of the whole patched RTL passed in the record
runs below.

The new spare access check reached 1,958 of 1,958 tied and open pins on
release 1.6's final DEF and 1,932 of 1,932 on this layout, whose used pins
are no longer tied or open.

Record runs
-----------

With the whole patch in place, the working layout (the same final DEF,
``4b1fcc1b1e33``) was signed off for the record at each grade, on every
check but the DRC decks, whose figures the record does not hold. They
renewed the ``tsp_metal`` rows of ``runs/signoff.csv`` and wrote the first
``tsp_metal_140`` rows:

::

  signoff run signoff/tsp_metal.toml --only <all but drc> --record -j 10 --out build/signoff/rec_tsp_metal
  PASS  goals        13 of 13 items passed, 0 s
  figures: ... synth_cells=29404 ... power_mw=28.963 period_ns=8.333 setup_slack_ns=1.1571 hold_slack_ns=0.090758 ...
  SIGNOFF PARTIAL tsp_metal (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
  signoff run signoff/tsp_metal_140.toml --only <all but drc> --record -j 10 --out build/signoff/rec_tsp_metal_140
  figures: ... power_mw=33.785 period_ns=7.143 setup_slack_ns=0.13203 hold_slack_ns=0.090758 ...
  SIGNOFF PARTIAL tsp_metal_140 (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc

The first try of the record runs stopped at sign-off's design check, which
allows at most 12 bench runs: the patched design file listed 13. The queue
stall case took the third reset seed's place in the list, and the bench
runs that seed beside it.

Not run here: the decks, the views' read-back and the own checks; the
release run does them.
