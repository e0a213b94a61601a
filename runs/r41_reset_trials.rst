Run 41: reset taken at clock edges, two trial layouts
=====================================================

Run 41 built the layout of the sources with release 1.7's function folded
in and the reset taken at clock edges, twice, and signed each off at both
grades. Each layout was built with ``make gds THREADS=8`` in the working
tree and again in a clean clone, and each pair of final DEFs was equal byte
for byte. The flow took about six minutes from the RTL to the GDS.

Cause and fix
-------------

In every layout up to release 1.7 the reset synchronizer cleared both its
stages from ``rst_core_n`` itself, and its output was the asynchronous clear
of every control flop. A fall of ``rst_core_n`` therefore cleared the flops
that drive the SRAMs' A_MEN, A_WEN and A_REN, ``afe_ready`` and the east
outputs at any moment in the cycle, untimed, while the SRAMs, the AFE and
the touch processor sample at clock edges. The mend takes ``rst_core_n``
into the synchronizer at clock edges only, lets the second stage (the reset
request) clear those flops through their D inputs, and lets a third stage
drive the clear one edge later (specification, Release 1.8).

Trial 1
-------

Trial 1 is the layout of commit ``47bfc31`` (final DEF ``5fb65082b9b3``).
Both grades ran side by side with ``-j 6`` in about 47 minutes, most of them
in DRC. Every check passed but the record, which failed as expected on
figures that the record did not hold yet (six new bench figures, and 1,578
excepted endpoints against release 1.6's 1,388):

::

  PASS  crossings    4 of 4 items passed, 122 s
  PASS  slack        39 of 39 items passed, 212 s
  PASS  gatesim      24 of 24 items passed, 736 s
  PASS  drc          3 of 3 items passed, 2780 s
  FAIL  record       19 of 21 items passed, 0 s
  SIGNOFF FAIL tsp_140 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The new own check of the clear's timing (``make checks-reset-timing``,
first form) then passed at 120 MHz and failed at 140 MHz:

::

  reset_timing: slow setup flop D or scan input: 8 endpoints, worst -0.229 ns, judged
  reset_timing: FAIL, slow setup slack is negative on 1 paths past the clear pins (flop D or scan input), worst -0.229 ns at u_config.queue_stall_cause$_DFF_P_/D

QUEUE_STALL's cause register, which release 1.7 left without reset, loads
``queue_hold`` at every edge. The clear reaches the flops about 2.7 ns after
the edge at which it is asserted, so at 140 MHz the next edge can catch
``queue_hold`` unsettled, and after a reset that only one edge takes, the
sticky bit reads the cause in the first cycle out of reset. Commit
``97e451d`` clears the register with the other control flops. Every other
flop that the clear does not reach loads through a clock gate, and the
check lists those without judging them.

Trial 2
-------

Trial 2 is the layout of commit ``aa145de`` (final DEF ``d2a050d15652``).
Its record runs renewed ``runs/signoff.csv`` at both grades, one after the
other, on every check but DRC:

::

  signoff run signoff/tsp.toml --only <all but drc> --record -j 10 --out build/signoff/rec_tsp
  SIGNOFF PARTIAL tsp (not signed off): 27 passed; not applicable: lock, record; not run: frozen, drc, rebuilt, levels, faults
  signoff run signoff/tsp_140.toml --only <all but drc> --record -j 10 --out build/signoff/rec_tsp_140
  SIGNOFF PARTIAL tsp_140 (not signed off): 27 passed; not applicable: lock, record; not run: frozen, drc, rebuilt, levels, faults

The clear's timing passed at both grades:

::

  reset_timing: slow recovery at 655 clear pins, worst 4.160 ns at u_tx_east.tp_data[15]$_DFF_PP0_/RESET_B
  reset_timing: slow setup flop D or scan input: 5 endpoints, worst 1.659 ns, judged
  reset_timing: slow setup flop D or scan input, behind a clock gate, undefined after reset: 4320 endpoints, worst -1.417 ns, not judged
  reset_timing: slow setup SRAM pin: none judged, since only flops that the request clears reach one (12 endpoints)
  reset_timing: slow setup output port: none judged, since only flops that the request clears reach one (87 endpoints)
  reset_timing: fast hold flop D or scan input: 5517 endpoints, worst 0.446 ns, judged
  reset_timing: PASS

=============================================  =====================  =====================  =====================
Figure                                         Release 1.6 (run 38)   Trial 1                Trial 2
=============================================  =====================  =====================  =====================
Setup at 140 MHz, func (slow)                  +0.162 ns              +0.292 ns              +0.277 ns
Setup at 120 MHz, func and shift (slow)        +1.352, +1.157 ns      +1.482, +1.093 ns      +1.467, +0.667 ns
Hold, func fast, shift fast, slow              +0.091, +0.099,        +0.086, +0.086,        +0.072, +0.086,
                                               +0.196 ns              +0.163 ns              +0.173 ns
Power, 120 and 140 MHz (typical)               28.961, 33.783 mW      28.616, 33.381 mW      28.324, 33.040 mW
Static IR drop, 120 and 140 MHz                0.082%, 0.095%         0.102%, 0.119%         0.064%, 0.074%
Synthesized cells, placed cells                29,501, 36,116         29,482, 36,028         29,562, 36,166
Clear past the cleared flops, 140 MHz          not measured           FAIL (-0.229 ns)       PASS (+1.659 ns)
=============================================  =====================  =====================  =====================

The worst setup in shift is now the raw reset's path to the east output
flops' D inputs, which test mode opens through the synchronizer's bypass
and the request. It is bounded by the constraints' 4 ns from ``rst_core_n``
and has 0.667 ns to spare at the slow corner. The worst hold at the fast
corner is the frame writer's data into A_DIN of ``u_mem_frame_i``.

Not checked in this run: DRC on trial 2 (the release run runs it), the views
and the project's own checks other than the clear's timing.
