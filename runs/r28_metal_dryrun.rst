Run 28: metal-only ECO, the revision step 0x13 to 0x14 (dry run)
==================================================================

Run 28 is a dry run of the metal path on release 1.3, recorded and not
released. The change is ``eco/revision_step.patch``: REVISION 0x14 in the RTL
and the model, and the expected ID readbacks in the cases (13 lines, all
``...54535013`` to ``...54535014``). A fresh clone with an empty build folder
ran ``make eco-metal-dryrun`` three times:

1. at commit ``883a3bc``, which joined the moved nets' new wiring to their
   kept wiring: sign-off's routing check failed (below);
2. at commit ``d7d85cd``, with ``ECO_SIGNOFF_ARGS="--release --record"``,
   which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures
   with the record; write it in a run of your own``). The layout stood, so
   ``signoff run signoff/tsp_metal.toml --record --only
   function,logic,layout,timing,project`` wrote the ``tsp_metal`` rows of
   ``runs/signoff.csv`` on it (28 passed), and commit ``78782e6`` holds them;
3. at commit ``78782e6`` in the same clone, with ``SIGNOFF_ARGS="-j 12"
   ECO_SIGNOFF_ARGS=--release``, 22 minutes, which passed. Its figures
   follow.

Start and change
----------------

The clone rebuilt release 1.3 from its sources, and the start check found
its final DEF to be the release's. The change's copy raised REVISION, its
bench passed at 8 and 4 lanes with ID read as 0x54535014, and the copy was
synthesized with the project's script.

::

  eco_revision: release 0x13, change 0x14
  eco: build/tsp/final.def is release 1.3's final DEF (6f8249ae8b89)
  eco: bit 0, net _06078_ moves from u_config.u_revision.g_bit[0].u_high to u_config.u_revision.g_bit[0].u_low
  eco: bit 1, net _06203_ moves from u_config.u_revision.g_bit[1].u_high to u_config.u_revision.g_bit[1].u_low
  eco: bit 2, net _06270_ moves from u_config.u_revision.g_bit[2].u_low to u_config.u_revision.g_bit[2].u_high
  eco: revision 0x13 to 0x14, 3 nets moved
  eco: patched, changed points: 0
  eco: patched, added registers: 0

The planner then found the patched start's netlist equal to the changed
RTL's synthesis on random patterns, with no changed point. On the unpatched
start the same comparison finds the change, which the self-test requires.

Routing
-------

Every other net was held as special wiring in a scratch session. The three
moved nets were routed again whole on Metal2 and Metal3 (their pins are on
Metal1). The tie-low cell of bit 1 lay under Metal2 of net ``_06273_``, which
the router had drawn over the open pin in the base layout, so that net was
named free: it gave way over the pin and was joined again.

::

  def_splice: Metal2 of _06273_ covers pin u_config.u_revision.g_bit[1].u_low/L_LO, and gives way
  eco: 0 violations of the new wiring, 0 of stand-in nets alone
  def_splice: wiring changed on 4 nets:
  def_splice:   _06078_ on Metal1 Metal2 Metal3 Via1 Via2
  def_splice:   _06203_ on Metal1 Metal2 Metal3 Via1 Via2
  def_splice:   _06270_ on Metal1 Metal2 Metal3 Via1 Via2
  def_splice:   _06273_ on Metal2 Metal3 Via2
  def_splice: layers changed: Metal1 Metal2 Metal3 Via1 Via2

A first run of commit ``883a3bc`` joined the moved nets' new wiring to
their kept wiring instead. Sign-off's routing check failed it on one Metal2
notch of ``_06078_``, where the join met the kept wire
(``Metal Spacing/Metal2: _06078_ at 1149.602 610.913 um``), since the router
had taken the kept wire for another net's. Commit ``d7d85cd`` routes moved
nets whole, and the routing check then passed on the same start.

Sign-off
--------

The third run signed the ECO off at the release bars with its own
configuration, then wrote its views and ran the project's own checks on it,
and the metal path's self-tests:

::

  PASS  frozen       15 of 15 items passed, 288 s
  PASS  equiv        6 of 6 items passed, 178 s
  PASS  rtl          7 of 7 items passed, 584 s
  PASS  routing      6 of 6 items passed, 606 s
  PASS  drc          3 of 3 items passed, 966 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tsp_metal: 31 passed; not applicable: rebuilt, levels, faults
  checks: checks-spares PASS
  eco: unpatched, changed points: 12

==========================================  ==========================
Figure                                      Run 28
==========================================  ==========================
cells added, removed, resized, moved        0, 0, 0, 0 (targets 0)
nets rerouted                               4 (target at most 8)
layers changed                              Metal1 to Metal3, Via1, Via2
setup, func and shift (slow)                +0.845 ns, +1.275 ns
hold, func and shift (fast)                 +0.127 ns, +0.134 ns
power on the workload                       28.864 mW
final DEF SHA-256                           ``2e74fd8c3f97``
==========================================  ==========================

The frozen check kept the base layers, ports, pins, pin order, outline,
placement and clock tree, and found no change on Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2. Sign-off's ``layers`` lists the
layers that must stay unchanged, so it names these and leaves out Metal1 to
Metal3 and Via1, Via2, the layers that the change may touch. Timing and power
equal the release's, since the moved nets carry constants. The spare check
on the ECO's layout found the three moved nets on Metal1 to Metal3, their
new tie cells 4.3 to 7.1 um from their readers. The release bars leave out
the kit's extra DRC rules. They ran apart, without the release bars, on the
same layout built in the working tree (final DEF ``2e74fd8c3f97`` as well):
see below.

Extra DRC rules
---------------

``signoff run signoff/tsp_metal.toml -D build=build/tsp -D eco=build/metal13
--only drc -j 8`` ran the main deck and the kit's extra rules on that layout's
GDS:

::

  PASS  drc          3 of 3 items passed, 3377 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

Its deck item reads ``ran 862 KLayout rules``, with 0 markers.
