Run 7: chain ends, port nets and the release run
================================================

The project's own four-state reset check failed on the layout of run 6.
Five of the eight scan chains ended on datapath flops that have no reset
(``u_mem_baseline.read_data[60]``, ``u_mem_sched.image_din[60]`` and
others), so ``scan_out`` stayed unknown in function mode after reset:

::

  reset: scan_out  unknown in 20 of 20 cycles
  reset: FAIL

The stitching now ends every chain on the flop nearest its east end that
reset clears, and the check then passes on the new netlist.

The first layout with the new chains then failed sign-off's electrical
check on one port. Timing repair had split the net of ``rst_core_n`` and
hung the two synchronizer flops straight on the port again:

::

  FAIL  electrical   18 of 19 items passed, 168 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The detailed placement stage now marks the net of every port (the clock
aside) dont_touch once the port buffers are in, so that no repair can move
loads back onto a port. Sign-off's electrical and slack checks passed on the
rebuilt layout before the release run started.

The release run is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a fresh
clone of commit ``ba6d5f5``, with an empty build folder: synthesis, the
layout to GDS, the whole sign-off in both modes, then the project's own
checks.

It took about 50 minutes with ``-j 12``, 44 of them in DRC, and every check
passed:

::

  PASS  slack        39 of 39 items passed, 106 s
  PASS  electrical   19 of 19 items passed, 102 s
  PASS  lvs          10 of 10 items passed, 615 s
  PASS  drc          3 of 3 items passed, 2656 s
          note: density was not checked
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS tsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  checks: checks-shift PASS
  checks: checks-reset PASS
  checks: checks-advance PASS
  checks: checks-clocks PASS
  checks: checks-layout PASS

``runs/signoff.csv`` was written by that run's ``--record``, and
``runs/tsp_final.png`` was drawn from its final DEF by ``scripts/picture.tcl``.

==============================  ===========  ===========
Figure                          Run 6        Run 7
==============================  ===========  ===========
Reset check, ``scan_out``       unknown      known
Ports without a buffer          0            0
Setup slack, worst              +0.924 ns    +0.875 ns
Hold slack, worst               +0.089 ns    +0.097 ns
Clock skew (sign-off)           0.158 ns     0.214 ns
Skew with SRAM clock pins       --           0.430 ns
Insertion delay, slow, mean     1.46 ns      1.69 ns
Power (workload)                42.4 mW      41.8 mW
Static IR drop                  0.11%        0.084%
Utilization                     56.5%        56.5%
DRC markers                     0            0
==============================  ===========  ===========

Not checked: metal density and fill, the inside of the SRAMs in DRC and
LVS, and 364 compare points of the rtl check, which rest on random cycles.
