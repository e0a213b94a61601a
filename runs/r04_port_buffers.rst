Run 4: port buffers and hold margin
===================================

The detailed placement stage now starts with ``buffer_ports -inputs
-outputs``, which put 107 input and 87 output buffers at the pins, and the
hold margin rose from 0.1 to 0.15 ns. The clock port keeps no buffer, as it
feeds the tree.

Sign-off's electrical, slack and clocks checks then passed:

::

  PASS  electrical   19 of 19 items passed, 79 s
  PASS  slack        39 of 39 items passed, 80 s
  PASS  clocks       10 of 10 items passed, 151 s
  figures: period_ns=8.333 setup_slack_ns=0.79814 hold_slack_ns=0.10537

========================  ==========  ==========
Figure                    Run 3       Run 4
========================  ==========  ==========
Ports without a buffer    83          0
Setup slack (sign-off)    +0.755 ns   +0.798 ns
Hold slack (sign-off)     +0.014 ns   +0.105 ns
Clock buffers             1,682       1,437
Tree skew (builder)       331 ps      395 ps
Cell and macro area       --          1,327,293 um2 (56%)
Router violations         0           0
========================  ==========  ==========

What was not run in this run: DRC, LVS and the logic checks, which follow
in their own run.
