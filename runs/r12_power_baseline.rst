Run 12: where the power of release 1.0 goes
===========================================

Release 1.1 keeps the function, the workload and the outline of release 1.0
and aims at at most 32 mW on the workload. This run rebuilt release 1.0
(commit ``dd269a3``, the release's layout byte for byte) in a fresh clone
with the limits of release 1.1, by ``make signoff SIGNOFF_ARGS="--release -j
6"``. Every check passed but the new goal:

::

  FAIL  goals        4 of 5 items passed, 0 s
  SIGNOFF FAIL tsp (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Setup was +0.982 ns and hold +0.135 ns, as in run 11, with 42.15 mW on the
workload.

The power by part
-----------------

``scripts/power_table.py --signoff build/signoff/tsp`` sums sign-off's
power of each instance (``power/instances.tsv``) by part. It traces the clock
tree in the final netlist from ``clk_core`` through buffers, inverters and
clock gates, and splits it at the gates.

==========================================  =========  =======  ========
Part                                        Instances  mW       uW each
==========================================  =========  =======  ========
lane accumulator entry flops                1,856      14.88    8.02
lane product, copy and tag flops            408        3.11     7.62
configuration flops                         904        1.80     1.99
snapshot flops                              1,452      1.67     1.15
all other flops                             2,399      4.06     1.69
clock tree ahead of the gates               178        2.36     13.24
clock tree behind the gates                 1,409      6.86     4.87
clock gates                                 227        0.74     3.24
logic cells, data buffers and inverters     29,540     6.43     0.22
SRAMs                                       4          0.24     59.86
total                                       123,045    42.15
==========================================  =========  =======  ========

Causes
------

The accumulator entries are a third of the block. The workload keeps
``demod_advance`` high in 96% of the cycles, and the rotating bank writes
every entry on every step, so each entry flop is clocked and changes its
data on nearly every cycle (8.0 uW each, as much as a flop that toggles
freely). Only the head entry takes a sum. The subtrees behind the entry
gates toggle at the same rate.

The configuration flops draw 2.0 uW each with their clocks stopped. The
activity of sign-off's workload shows why: their data pins follow the pin
register, which carries every sample beat (5.8e7 toggles a second at
``u_config.g_phase[9].code[0]`` D, 1.5e5 at its clock pin). The flop's
internal power counts the toggles at its data input even with the clock
stopped.

The snapshot flops are clocked during the 33-cycle shift of every row
(11% of the cycles on the workload's short bursts), which the
reintegration needs, so their power follows the function.

The clock tree had 1,587 buffers, 7 to 10 levels, and its gates stood up
to 555 um (mean 165 um) from the advance flops that they clock.
