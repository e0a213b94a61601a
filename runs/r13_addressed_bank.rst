Run 13: the addressed accumulator bank and the configuration's isolation
=========================================================================

Two RTL changes answer the two causes of run 12 (commit ``624eca4``):

* Each lane's bank is addressed instead of rotating. A registered one-hot
  write select in each lane, set to entry 0 by the first load step of a
  burst, enters the entry's clock gates together with ``demod_advance``, so
  that an entry is clocked on one step in four. A one-hot multiplexer reads
  the selected entry at the adder. The edge lane's entry is gated by its
  last-step tag instead of holding its data through a multiplexer.
* The configuration's registers and request queue see the pin register's
  bits only with a packet (an AND with the packet strobe), so their data
  pins stop following the sample beats.

The layout flow was that of release 1.0. Power comes from ``signoff run
signoff/tsp.toml --only power`` on the routed layout of that RTL, and the
table from ``scripts/power_table.py``:

==========================================  ========  ========
Part (mW)                                   Run 12    Run 13
==========================================  ========  ========
lane accumulator entry flops                14.88     6.56
lane product, copy and tag flops            3.11      3.29
configuration flops                         1.80      0.27
snapshot flops                              1.67      1.22
all other flops                             4.06      4.01
clock tree ahead of the gates               2.36      2.27
clock tree behind the gates                 6.86      3.74
clock gates                                 0.74      0.72
logic cells, data buffers and inverters     6.43      6.86
SRAMs                                       0.24      0.24
total                                       42.15     29.18
==========================================  ========  ========

An entry flop now draws 3.5 uW, against 8.0. What is left is mostly the
data pin, which still follows the sum bus on every step, and the clock on
one step in four. The subtrees behind the gates fell by 3.1 mW, since the
entry gates open on a quarter of the steps. The one-hot multiplexers add
0.4 mW of logic. The 32 new write-select flops (four a lane) are in the
second row.

The next consumers
------------------

The configuration's flops now draw 0.30 uW each. The snapshot flops fell
from 1.15 to 0.84 uW each, since the entries that feed their load
multiplexers now change on a quarter of the steps. What is left is their
clock in the 33 cycles of each row's shift, which the reintegration needs.
Stopping each slot's clock once its data has passed would halve the slots'
clock pulses, about 0.6 mW by estimate. A mutant that keeps a slot clocked
longer would change no output and survive the bench, and this release adds
no bench test, so it was left out. The lanes' cos/sin copies (12 flops a
lane) are clocked on every step although the pair changes once an instant.
Gating them on the instant's last step would save about 0.4 mW of clock
power by estimate, for one more enable of the second kind in each lane.
With the goal met, it was left out.

Requirement and checks
----------------------

The specification's Demodulator pipeline section now says what a gate
"driven by" ``demod_advance`` admits: the flop itself through buffers, or
its AND with one register of the gate's own unit that moves only on steps
and takes its next state from step registers. The advance check evaluates
the logic in front of every gate that the flop reaches from the kit's cell
functions. On the synthesized netlist: 25 gates of the first kind, 66 of
the second (the entries' gates), none refused, 2,522 of 2,522 demodulator
flops behind them, 24.1% behind gates of the first kind alone. Its bad
inputs fail on their faults: lanes 0 and 1 gated through an AND with a
register of the demodulator control (share 77.2%), lane 2's entry gates also
taking ``afe_valid`` ("a term that is not a register output"), and lane 3's
write select loading CONTROL.AVERAGE ("not from step registers").

Bench, mutants and review
-------------------------

``make bench`` and ``make bench-lanes4`` pass on the locked testbench and
cases with the same row latency (45 and 46) and burst length (1,024
cycles). Sign-off's bench, mutant and coverage checks passed (``signoff run
... --only lock,design,bench,mutants,coverage``): mutants 93% (28 of 30) and
95% of the control set. The draw has one new survivor in the changed RTL:

::

  survivor 27 (all): rtl/tsp_clock_gate.sv:10: g_lane[0].u_lane.g_entry[0].u_entry_i_gate.clk
    inverted at pin CLK of g_lane[5].u_lane.g_entry[0].u_entry_q_gate.u_cell

With its clock inverted, the gate opens on the falling edge, and the entry
takes the same sum half a cycle earlier, since everything that feeds it
changes on rising edges only. No value sampled on a rising edge differs. The
bench cannot get a new test in this release, so the survivor is answered by
a formal proof (``make mutant-proofs``, ``tests/proofs``).

The change was reviewed from the requirements and the changed sections
alone (design review, rows AR-1 to AR-7). The reviewer's simulation of
about 54,000 bursts against release 1.0's lanes found no difference within
the interface's rules, and one case outside them (AR-3), which the ready
rules exclude.
