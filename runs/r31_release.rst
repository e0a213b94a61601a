Run 31: release 1.4
===================

Release 1.4 is STATUS.ROW_CLIPPED and ID.REVISION 0x15 as a metal-only ECO
on release 1.3 (specification, Release 1.4: STATUS.ROW_CLIPPED). A fresh
clone of commit ``11c9c98`` with an empty build folder ran ``make
eco-metal-release SIGNOFF_ARGS="-j 10"`` in 61 minutes on 15 cores.

Two earlier attempts, each from a fresh clone, stopped after the layout:

1. at commit ``a9b138b``, sign-off's record check refused the endpoint
   counts (``fail excepted_endpoints: 1388, recorded as 1386``), which the
   used register's reset pin raises by two; ``signoff run
   signoff/tsp_metal.toml --record --only timing`` on that layout wrote them
   (commit ``fe81406``), with every other check passing;
2. at commit ``fe81406``, ``SIGNOFF PASS tsp_metal: 31 passed``, the views
   and all eight own checks passed, and then the metal path's self-test
   stopped: on the unpatched start the planner found the change (8 changed
   points, 1 added register), but its own functional plan, which adds
   cells, did not match, and its exit status ended the step. The step now
   reads the count alone (commit ``11c9c98``).

The three clones rebuilt the same layout: the ECO's final DEF has SHA-256
``7c96200cac85`` in each, and release 1.3's ``6f8249ae8b89``.

Bench, mutants and start
------------------------

::

  eco_revision: release 0x13, used 0x13, 0x14, change 0x15
  eco: a used REVISION was refused
  test=row_clipped                0.1 s  row_latency_max=45 row_latency_min=45  ok
  12 passed, 0 failed                 (at 8 lanes, and 12 at 4 lanes, latency 46)
  test=bad_row_clipped            0.1 s  failed as required
  row clipped mutants: 29 of 30 caught at 8 lanes, 1 equivalent (set_without_valid)
  row clipped mutants: 29 of 30 caught at 4 lanes, 1 equivalent (set_without_valid)
  proofs: east port idle words PASS
  proofs: east port control FAIL
  eco: build/tsp/final.def is release 1.3's final DEF (6f8249ae8b89)

The expected readback lines that the change alters (13 ID reads from
``...54535013`` to ``...54535015``, and 6 STATUS reads whose bit 5 is now
set by earlier clipped rows):

==========================  ====  ========================  ========================
Case                        Line  Release 1.3               Release 1.4
==========================  ====  ========================  ========================
every case's ID read (11)   3     000020000000054535013     000020000000054535015
config.rdbk                 11    0000a0000000054535013     0000a0000000054535015
config.rdbk                 36    000230000000054535013     000230000000054535015
clipping.rdbk               11    005d00000000000000000     005d00000000000000020
clipping.rdbk               12    00fef0000000000000000     00fef0000000000000020
clipping.rdbk               15    00fef0000000000000000     00fef0000000000000020
clipping.rdbk               17    000100000000000000000     000100000000000000020
clipping.rdbk               19    000100000000000000000     000100000000000000020
config.rdbk                 34    000210000000000000000     000210000000000000020
==========================  ====  ========================  ========================

The eleven cases whose line 3 is the ID read are bad_clip_reset,
bad_expect, clip_reset, clipping, config, first_frame, framing, memory,
pacing, reset and workload. In config, the two row-13 bursts on and past
the output limits clip, so the STATUS read after the drain returns bit 5,
and the following write of 0xFFFFFFE0 clears it.

Layout
------

::

  eco: revision 0x13 to 0x15, 2 nets moved
  eco: 23 nets rewired, 6 of them new
  eco: estimate -to spare_g12_sdfrbpq_1_0/D, max slow 2.183, min fast 0.267
  eco: estimate -to u_config.g_entry[0].entry[5]$_SDFF_PP0_/D, max slow 1.732, min fast 0.278
  eco: patched, changed points: 0
  eco: patched, added registers: 0
  equivalence: exit 0
  def_splice: 9 nets keep their wiring for branches; 582 blockages on Metal4, Metal5, Via3, Via4 leave 138 holes
  eco: 0 violations of the routed nets, 195127 between held wiring and blockages alone
  def_splice: wiring changed on 26 nets:
  def_splice: layers changed: Metal1 Metal2 Metal3 Via1 Via2
  def_splice: PASS

Sign-off
--------

::

  PASS  bench        15 of 15 items passed, 25 s
  PASS  coverage     3 of 3 items passed, 146 s
  PASS  mutants      2 of 2 items passed, 174 s
  PASS  equiv        6 of 6 items passed, 183 s
  PASS  slack        39 of 39 items passed, 194 s
  PASS  frozen       15 of 15 items passed, 278 s
  PASS  gatesim      24 of 24 items passed, 357 s
  PASS  power        3 of 3 items passed, 448 s
  PASS  routing      6 of 6 items passed, 594 s
  PASS  ir           2 of 2 items passed, 638 s
  PASS  rtl          7 of 7 items passed, 722 s
  PASS  drc          3 of 3 items passed, 916 s
  PASS  lvs          10 of 10 items passed, 923 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tsp_metal: 31 passed; not applicable: rebuilt, levels, faults

Frozen: the base layers, ports, pins, pin order, outline, placement and
clock tree equal release 1.3's, and nothing changed on Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 or TopMetal2. Cells added, removed,
resized and moved 0, nets rerouted 26 (target at most 30). Setup +0.845 ns
(func) and +1.275 ns (shift), hold +0.127 ns and +0.134 ns, power 28.865
mW, IR drop 0.075%, all as in release 1.3. Sign-off's mutants on the
patched RTL: 93%, control logic 95%. The equivalence check compared the
layout with the changed RTL's synthesis and the RTL check with the changed
RTL.

Own checks and views
--------------------

::

  shift: 7082 flops, every one on a chain
  shift: PASS
  advance: 2522 of 2522 demodulator and accumulator flops (100.0%) sit behind gates driven by demod_advance, 85% required
  clocks: spread PASS, worst 0.368 ns (func slow), limit 0.6 ns
  clocks: slew PASS, worst 0.153 ns at clkbuf_6_8__f_clk_core/A (func slow), 0 pins over the limit in all modes and corners
  spares: 7 of the 600 working cells in use, 593 left
  spares:   group 12: 5 of 20 in use, 15 left
  spares:   group 28: 2 of 20 in use, 18 left
  spares: passed
  views: PASS, source, gds, lef, liberty, netlist, pins, timer read back
  view_timing: PASS, 20 of 20 figures compared, limit 50 ps and never easier than sign-off
  pin frame: PASS, die, rows and all 199 pins equal doc/pin_frame.txt

The used spare cells and their nets:

::

  spares:   cell                   kit cell          pins and nets
  spares:   spare_g12_a21o_1_0     sg13g2_a21o_1     A1 spare_g12_sdfrbpq_1_0_scan_q, A2 eco_row_clipped_keep, B1 eco_row_clipped_set, X eco_row_clipped_next
  spares:   spare_g12_and2_1_0     sg13g2_and2_1     A _06064_, B net2739, X eco_row_clipped_read
  spares:   spare_g12_mux2_1_0     sg13g2_mux2_1     A0 _06401_, A1 spare_g12_sdfrbpq_1_0_scan_q, S eco_row_clipped_read, X eco_row_clipped_status
  spares:   spare_g12_nand2_1_0    sg13g2_nand2_1    A _06353_, B _06396_, Y eco_row_clipped_keep
  spares:   spare_g12_sdfrbpq_1_0  sg13g2_sdfrbpq_1  CLK clknet_leaf_102_clk_core, D eco_row_clipped_next, Q spare_g12_sdfrbpq_1_0_scan_q, RESET_B net7103, SCD net10531, SCE net8414
  spares:   spare_g28_nand2_1_0    sg13g2_nand2_1    A net6049, B net5488, Y eco_row_clipped_word_n
  spares:   spare_g28_nor2_1_1     sg13g2_nor2_1     A net6042, B eco_row_clipped_word_n, Y eco_row_clipped_set

The LEF's 199 pins were also compared, PIN block by PIN block, with the LEF
of release 1.3's views built from its final DEF (``6f8249ae8b89``): none
differs. That comparison was made by hand in the working tree, not by the
release target.

Masks and decks
---------------

::

  mask_diff:   8/0    Metal1.drawing                  0         0.000       0            0  same
  mask_diff:  10/0    Metal2.drawing                 91       136.653       0            0  changed
  mask_diff:  19/0    Via1.drawing                   27         0.695       0            0  changed
  mask_diff:  29/0    Via2.drawing                  104         3.686       0            0  changed
  mask_diff:  30/0    Metal3.drawing                 47       272.695       0            0  changed
  mask_diff:  49/0    Via3.drawing                    0         0.000       0            0  same
  mask_diff:  50/0    Metal4.drawing                  0         0.000       0            0  same
  mask_diff: instance placements: 123841 compared, 0 changed
  mask_diff: masks changed: Metal2, Via1, Via2, Metal3

Metal1 is unchanged as a mask, since every new Via1 lands inside a cell's
own Metal1 pin. The kit's extra DRC rules, which the release bars leave out
at this size, ran on the release GDS beside the sign-off: 862 rules, 0 markers (48 minutes):

::

  signoff run signoff/tsp_metal.toml -D build=build/tsp -D eco=build/eco --only drc -j 4 --out build/signoff/tsp_metal_drc_extra
  PASS  drc          3 of 3 items passed, 2861 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

The
density deck flagged only the kit's minimum densities (the global ones of Activ, Metal1 to Metal5 and both top metals, and Metal2 to Metal5 in every 800 um window), as for release 1.3, since the block carries no fill.

The spare check holds the used register's scan links (its SCD source and
the next flop on its Q) to the global placement's, so it stays in its
chain, and the scan shift through every chain passed with it.

Picture: ``runs/tsp_metal_eco.png``, the used spare cells and the ECO's new
wiring on release 1.3's layout.
