Run 30: STATUS.ROW_CLIPPED on spare cells, the working layout
=============================================================

Run 30 is the development build of release 1.4 in the working tree. It
rebuilt release 1.3 from its sources into a fresh folder (the start check
found the final DEF to be the release's, ``6f8249ae8b89``), applied the
change's patch to a copy, synthesized it, and ran the metal-only stage with
the connection list ``eco/row_clipped.tcl``. Five tries of that stage were
needed, each a minute or two:

1. The NOR2 first chosen in group 28 (``spare_g28_nor2_1_0``) had its output
   pin under held Metal2 of net ``_00340_``. The other NOR2 of the group,
   on the same tie nets, took its place.
2. The branch to ``tp_valid``'s net (``net5488``) climbed through a new Via3
   onto that net's Metal4, which would have changed Via3. The routing
   session now blocks Via3 and Via4 as well, except in holes round the
   kept vias.
3. Two kept Via4 cuts of ``net6042`` were 0.3 um from their holes' edges,
   and the router counted cut spacing against the blockage. The holes grew
   to 0.6 um each way round a via.
4. The comparison with the start refused the six new nets. It now accepts
   new nets that the routed list names.
5. The stage passed:

::

  eco: revision 0x13 to 0x15, 2 nets moved
  eco: 23 nets rewired, 6 of them new
  eco: patched, changed points: 0
  eco: patched, added registers: 0
  def_splice: 9 nets keep their wiring for branches; 582 blockages on Metal4, Metal5, Via3, Via4 leave 138 holes
  eco: 0 violations of the routed nets, 195127 between held wiring and blockages alone
  def_splice: 6 new nets: eco_row_clipped_keep eco_row_clipped_next eco_row_clipped_read eco_row_clipped_set eco_row_clipped_status eco_row_clipped_word_n
  def_splice: wiring changed on 26 nets:
  def_splice: layers changed: Metal1 Metal2 Metal3 Via1 Via2

"Metal1" is the lower end of the new Via1 statements. The mask comparison
of the GDS files (``make eco-masks``) found Metal2, Via1, Via2 and Metal3
changed, Metal1 the same (every new Via1 lands inside a cell's Metal1 pin)
and all 123,841 placements equal.

Sign-off, without the bench groups
----------------------------------

``signoff run signoff/tsp_metal.toml --only logic,layout,timing,goals -j 8``
on that layout passed every check it ran but power, IR drop and the goals
that need the bench: at that point the patch held the RTL alone, so the
workload still expected ID 0x54535013 (``BENCH FAIL ... expected ...
54535013, seen ... 54535015``). Review finding RR-6 made the same point, and
the patch now holds the model, the bench and the cases.

::

  PASS  frozen       15 of 15 items passed, 150 s
  PASS  equiv        6 of 6 items passed, 110 s
  PASS  rtl          7 of 7 items passed, 411 s
  PASS  routing      6 of 6 items passed, 354 s
  PASS  slack        39 of 39 items passed, 117 s
  PASS  electrical   19 of 19 items passed, 112 s
  ERROR power        0 of 1 items passed, 197 s
  ERROR ir           0 of 1 items passed, 197 s

Setup +0.845 ns (func) and +1.275 ns (shift), hold +0.127 ns and +0.134
ns, and nets rerouted 26, as planned. The new register's paths at sign-off:
setup +2.045 ns at the slow corner, hold +0.263 ns at the fast corner.

Review and the proof before routing
-----------------------------------

The review (design review, RR-1 to RR-10) ran on this layout. For RR-1 it
made a copy of the patched netlist whose read gate decodes register 0x05.
The planner's random comparison passed that copy with some seeds. The
formal proof, which the stage now runs on the patched netlist before
routing, found that copy not equivalent (exit status 1) and named the
AND2, whose input must come from ``_06064_`` instead of ``_06075_``, and it
passes on the real patched netlist.

The estimate of the patch step, with the built clock tree (RR-2 and RR-3),
is in the specification's plan. Not run here: the DRC and LVS decks, the
bench groups and the views; the release run does them.
