Run 36: release 1.5 timed at 140 MHz
====================================

Before any change for the 140 MHz grade, release 1.5's routed layout (the
final DEF ``22af0d5bbce9`` of run 35) was timed at 7.143 ns with sign-off's
own extraction of it (run 35's ``parasitics/slow_1p08V_125C.spef``), at the
slow corner, with the function-mode constraints as they stand (5% OCV on
cells and nets, 0.25 ns of setup uncertainty, propagated clocks), by:

::

  make grade-timing SIGNOFF_DIR=<run 35's sign-off folder> GRADE_PERIOD=7.143

The target reads every endpoint's worst late path (setup, recovery, clock
gate enables and the reset's bound), classifies it by endpoint class
(``scripts/grade_classes.py``; the classes are those of the specification's
Speed grades section), and times each class's worst path again without any
wire, so that the wire share is the part of that path's data delay that the
wires cause: their RC and the load that they add to each driver. Logic
counts the cells on the data path other than buffers and inverters, the
launching register or SRAM included; cells counts all of them. Clock is the
capture clock's latency less the launch clock's, with the derates and with
the credit for the common part of the two clock paths.

The first reading of this run gave the clock column without that credit,
and took 30 endpoints of the spare registers, whose names carry no unit,
for port paths; the table is the corrected reading of the same report.
The same session at 8.333 ns gives +0.900 ns for the worst path, sign-off's
own figure for run 35, so the timer and the extraction agree with sign-off.

Failing endpoints by class
--------------------------

422 of 15,409 endpoints fail, the worst by 0.290 ns (TNS -55.82 ns).

====================================  =====  ====  ======  =====  =====  =====  =====  ======
Class                                 Ends   Fail  Worst   Logic  Cells  Data   Wire   Clock
====================================  =====  ====  ======  =====  =====  =====  =====  ======
SRAM read capture                     256    256   -0.290  1      2      6.988  2%     +0.155
SRAM inputs                           304    0     +5.098  1      2      1.130  11%    -0.214
demodulator lanes and snapshot        7865   139   -0.203  29     35     6.631  10%    -0.094
reintegration                         2754   27    -0.240  33     36     6.706  13%    -0.080
advance enable and cos/sin broadcast  212    0     +1.687  2      8      4.229  70%    -0.623
control and configuration             3166   0     +0.462  10     19     5.932  42%    -0.051
west and east port paths              196    0     +1.005  4      5      5.306  25%    -0.259
reset recovery                        656    0     +2.682  2      19     3.933  32%    +0.002
====================================  =====  ====  ======  =====  =====  =====  =====  ======

Worst paths:

* SRAM read capture: ``u_mem_frame_i.u_ram`` to ``u_mem_frame_i.read_data[16]``.
  The SRAM's clock to output takes 6.774 ns (its slow table, 6.452 ns at a
  clock slew of 0.083 ns and 3.6 fF, with the 5% derate), one buffer 0.210 ns,
  and the capture flop's setup 0.351 ns. The SRAM is clocked only 0.056 ns
  ahead of the capture flop, 0.155 ns with the common path's credit.
* SRAM inputs: ``u_mem_sched.memory_write[0]`` to the write enable of
  ``u_mem_frame_i``, with 5 ns to spare.
* Lanes: ``g_lane[5].u_lane.accumulate_load`` to the top bit of accumulator
  entry 1, through the load multiplexer and the 29-bit adder, which
  synthesis at 8.333 ns built as a ripple of ``a21o`` cells (29 logic
  cells). The entry's gated clock arrives 0.183 ns before the launch
  (0.094 ns with the common path's credit).
* Reintegration: ``u_reint.row_cycle[0]`` to ``u_reint.running_sum[23]``,
  through the row cycle's decode and the running sum's adder, 33 logic
  cells.
* Advance and cos/sin: ``demod_advance`` to an accumulator entry's clock gate,
  mostly wire (70%), with 1.687 ns to spare.
* Control: ``u_demod_ctrl.close_stage[2]`` to a frame word register.
* Ports: ``afe_data[4]`` to ``u_link_rx.afe_ready`` against the west
  input budget of 3.3 ns.
* Reset recovery: the synchronizer's second stage to the lanes' position
  registers through its buffer tree, with 2.682 ns to spare.

Fixes planned, in the order of the table
----------------------------------------

====================================  ===========================================================  =================
Class                                 Fix                                                          Estimated gain
====================================  ===========================================================  =================
SRAM read capture                     a planned SRAM clock advance of 0.50 ns, without derate,     +0.35 ns, to
                                      from the capture flops' mean (specification, Speed grades):  about +0.06 ns
                                      the tree's leaf buffers of the SRAMs tap an earlier stage
SRAM inputs                           none; the advance costs them what it gives the reads         -0.35 ns, to
                                                                                                   about +4.7 ns
demodulator lanes and snapshot        synthesis at 7.143 ns, which builds faster adders, then      +0.3 to +0.6 ns
                                      placement and repair at the same target
reintegration                         the same                                                     +0.3 to +0.5 ns
advance enable and cos/sin broadcast  none                                                         --
control and configuration             none; synthesis at the new target                            --
west and east port paths              none; the budgets stay in ns                                 --
reset recovery                        none                                                         --
====================================  ===========================================================  =================

No class needs RTL pipelining on this reading: the two logic-bound classes
miss by a third of what synthesis at the new target is expected to give,
and the rest is the SRAM's clock to output, which only the clock's
placement can pay for.
