Run 32: release 1.4's function in the sources, through placement
================================================================

Release 1.4 added STATUS.ROW_CLIPPED as a metal-only ECO and kept the
function as a patch on release 1.3's sources. Commits ``0c37d2d`` to
``19be9cf`` take that patch into the sources, move the revision out of the
expected readback lines, give the sources ID.REVISION 0x16 and move the
checks' bad inputs out of ``tests/cases``. CI's clean clone of ``19be9cf``
(``make ci``, 8 layout threads) synthesized the folded sources and placed
them at 8.333 ns with scan, the clock gates, 5% OCV and the layout
constraints' clock uncertainty, and its placed DEF is byte for byte that of
the working build (SHA-256 ``b766db936bea``). No flow ran past placement.

Release 1.3's figures come from its placement rebuilt from commit
``11c9c98``, whose final DEF was release 1.3's (``6f8249ae8b89``).

Sources against release 1.4's patch
-----------------------------------

``scripts/fold_diff.py`` takes release 1.3's sources (``b1e283c``: ``rtl/``,
``model/``, ``tb/``, ``tests/cases/``, ``tests/mutants/``, ``design.json``),
applies ``eco/row_clipped.patch`` of ``11c9c98`` and compares the result
with the tree. Its output, made at commit ``13f781b``, is
``runs/r32_fold_diff.txt`` (``13f781b`` changed only the clip flag's mutant
runner and the bench's make include after ``19be9cf``). The RTL equals the
patched RTL apart from the package's REVISION and its comment, so
``rtl/tsp.sv`` and ``rtl/tsp_config.sv`` are release 1.4's byte for byte.

::

  changed  design.json
  changed  model/gen_cases.py
  added    model/revision.hex
  changed  model/test_tsp_model.py
  changed  model/tsp_model.py
  changed  rtl/tsp_pkg.sv
  changed  tb/bench.mk
  changed  tb/run_bench.py
  changed  tb/tsp_tb.sv
  added    tests/cases/bad_id_part.rdbk, .rows, .stim
  changed  13 expected readback files (tests/cases/*.rdbk)
  moved    tests/cases/floorplan_bad_config.tcl to tests/checks/floorplan_bad_config.tcl
  moved    tests/cases/layout_check_bad.sdc to tests/checks/layout_check_bad.sdc
  moved    tests/cases/pin_order_bad.def to tests/checks/pin_order_bad.def
  changed  tests/mutants/clip_mutants.py
  changed  tests/mutants/row_clipped_mutants.py
  fold_diff: 30 of 76 files differ

Every difference is one of these exceptions:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/tsp_pkg.sv``
     - REVISION 8'h15 to 8'h16, and its comment now gives the rule
   * - ``model/revision.hex`` (new), ``model/tsp_model.py``
     - the revision's one definition for the model and the bench (16),
       which the model reads instead of its own constant; an ID read is
       marked in the model's readbacks
   * - ``model/test_tsp_model.py``
     - the revision tests read the file instead of naming 0x15, and new
       tests cover the ID read's mark and the file's format
   * - ``model/gen_cases.py``
     - an ID read is written with flag 2 and revision byte 00, and the bad
       case ``bad_id_part`` is new
   * - ``tests/cases/*.rdbk``
     - 15 ID lines rewritten (flag 2, revision byte 00) in 13 files, and no
       other line changed
   * - ``tests/cases/bad_id_part.*`` (new)
     - a case whose second ID line expects block identifier 0x545351
   * - ``tb/tsp_tb.sv``
     - the ID check and the revision file's reader; a run that cannot start
       now stops at once
   * - ``tb/run_bench.py``, ``tb/bench.mk``
     - ``--expect-message``; the bench's bad inputs of the ID check; the
       cases compared both ways; the mutant runs in twelve copies
   * - ``design.json``
     - the revision file listed among the bench's data
   * - ``tests/mutants/*.py``
     - the mutants' copies take the revision file, the revision mutants
       step away from the model's value instead of 0x15, and the clip flag's
       mutants run in several copies
   * - three moved files
     - the floorplan, layout constraint and pin order checks' bad inputs,
       byte for byte, now in ``tests/checks``

Placement
---------

.. image:: tsp_fold_placed.png
   :alt: Placement of the folded sources

The picture is ``make picture`` on the CI clone of ``c50f382``, whose placed
DEF is the same.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.3
     - Folded sources
   * - synthesized cells (without the four SRAMs), registers
     - 29,179, 7,052
     - 29,123, 7,053
   * - synthesized cell area
     - 1,157,216 um2
     - 1,157,937 um2
   * - synthesis estimate of setup margin, latest path
     - 0.15 ns, lane 3 position to entry_q
     - 0.21 ns, reintegration scaled_error to correction_held
   * - scan flops, chains
     - 7,082 in 8
     - 7,083 in 8
   * - placed cells (spares, SRAMs and ties included)
     - 34,439
     - 34,367
   * - worst setup after detailed placement (slow, ideal clock)
     - +0.58 ns
     - +0.53 ns
   * - total negative setup slack
     - 0.00
     - 0.00
   * - design area, utilization
     - 1,298,769 um2, 55%
     - 1,298,217 um2, 55%
   * - die, rows and pins against release 1.2
     - pass (``scripts/pin_frame.py`` on the placed DEF)
     - pass (``make check-pins-placed``: 199 pins, 287 rows, and the
       moved pin refused)

::

  cells 29127
  registers 7053
  area 1157936.981
  scan: 7083 flops in 8 chains of 885 to 886
  Design area 1298217 um^2 55% utilization.
  worst slack max 0.53
  tns max 0.00
  pin frame: PASS, die, rows and all 199 pins equal doc/pin_frame.txt
  check-pins: a moved pin failed

The revision pairs took their places beside their readers as before, 2.45 to
6.50 um away, with bits 1, 2 and 4 on the tie-high cells (0x16).

What moved
----------

Release 1.4's change was seven cells, one register and six gates. The
folded sources have one register more and 56 synthesized cells fewer, but
720 um2 more cell area, so the cost is more than seven cells. The change's
own logic accounts for the register and a few gates. The rest is synthesis
mapping the block differently: its latest path moved to the reintegration
unit, and the estimate's margin grew from 0.15 to 0.21 ns. The cell types
that moved most, counted in the two synthesized netlists:

==================  ===========  ==============  ======
Cell                Release 1.3  Folded sources  Change
==================  ===========  ==============  ======
sg13g2_inv_1        3,177        3,045           -132
sg13g2_nand2_1      2,315        2,233           -82
sg13g2_nor2_1       1,633        1,578           -55
sg13g2_a22oi_1      4,508        4,455           -53
sg13g2_o21ai_1      1,853        1,831           -22
sg13g2_buf_2        897          935             +38
sg13g2_nand2b_1     701          737             +36
sg13g2_nor2b_1      768          804             +36
sg13g2_nor3_1       113          142             +29
sg13g2_buf_4        32           50              +18
sg13g2_a21o_1       359          469             +110
==================  ===========  ==============  ======

Placement then added 24 fewer rebuffering cells (4,519 against 4,543), 11
more fanout buffers and 63 more remapped cells, and kept 118 fewer of the
synthesized cells, so the placed count fell by 72 and the design area by
552 um2. The worst setup path after placement is 0.05 ns closer.

Mutants
-------

``signoff run signoff/tsp.toml --only mutants -j 4 -v --out
build/signoff/fold_mutants3`` on the folded RTL of commit ``19be9cf``:

::

  PASS mutants 2 of 2 items passed, 121 s
  pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); see build/signoff/fold_mutants3/mutants/mutants.csv
  pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent); see build/signoff/fold_mutants3/mutants/mutants.csv
  note: survivor 11 (all): rtl/tsp_nco.sv:72: u_nco.phase[7] inverted (Yosys's $dff, pin Q, bit 7 of 16)
  note: survivor 29 (all): rtl/tsp_clock_gate.sv:10: g_lane[0].u_lane.g_entry[0].u_entry_i_gate.clk inverted at pin CLK of g_lane[5].u_lane.g_entry[0].u_entry_q_gate.u_cell
  note: survivor 102 (control): rtl/tsp_mem_sched.sv:70: u_config.config_write stuck at 0 in '~config_write', in the logic of u_mem_sched.read_next

Release 1.3 had 93.3% and 95% (run 27) with the same three survivors
(README, Open).
The change's own mutant scripts ran in the same CI run, from the tree
instead of a patched copy:

::

  clip mutants: 29 of 29 caught at 8 lanes
  clip mutants: 29 of 29 caught at 4 lanes
  row clipped mutants: 29 of 30 caught at 8 lanes, 1 equivalent (set_without_valid)
  row clipped mutants: 29 of 30 caught at 4 lanes, 1 equivalent (set_without_valid)
  proofs: east port idle words PASS
  proofs: east port control FAIL

Checks on the placed layout
---------------------------

The same CI run proved the placed netlist equal to the RTL, ran sign-off's
early checks on the placed DEF and the floorplan check, and passed 18 of 18
steps in 27 minutes (with another sign-off run on the machine beside it):

::

  equivalence: proving build/tsp/4_global.v
  equivalence: exit 0
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  figures: timed_endpoints=30513 exceptions=6 excepted_endpoints=1388 max_delays_ns=4
  check: the faults in tests/checks/layout_check_bad.sdc must fail
  check: FAIL timing setup is incomplete in layout_check_bad.sdc
  check-floorplan: the bad settings in tests/checks/floorplan_bad_config.tcl must fail
  check-floorplan: bad settings failed 7
  18 passed, 0 failed

Not run
-------

Routing, the timing ECO, gate-level simulation of the folded netlist and
sign-off beyond its lock, design, bench, coverage and mutant groups. They
belong to the next base layout, which will read 0x54535016.
