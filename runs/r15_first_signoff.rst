Run 15: the first whole sign-off of release 1.1, and the clock slew ECO
=======================================================================

``make signoff SIGNOFF_ARGS="-j 8"`` on commit ``d81072f`` (the addressed
bank, the isolated configuration, the clock transition limit, the gates at
their flops' centre and the trunk's repeaters), in the development build
folder, with the kit's extra DRC rules:

::

  PASS  power        3 of 3 items passed, 416 s
  PASS  lvs          10 of 10 items passed, 710 s
  PASS  record       21 of 21 items passed, 0 s
  figures: ... power_mw=28.323 period_ns=8.333 setup_slack_ns=0.79064 hold_slack_ns=0.12947 ...
  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Power on the workload by part (``scripts/power_table.py``), in mW: entries
6.55, product, copy and tag flops 3.28, configuration 0.27, snapshot 1.22,
other flops 4.02, clock tree ahead of the gates 2.06 and behind them 3.14,
gates 0.71, logic 6.83, SRAMs 0.24, total 28.32.

The views and six of the seven own checks passed. The clock check did not:

::

  clocks: func   slow    10485     0.183     2  clkbuf_leaf_6__00403_/A (sg13g2_buf_2)
  clocks: func slow slew 0.183 ns is over 0.18 ns at clkbuf_leaf_6__00403_/A (sg13g2_buf_2)
  clocks: func slow slew 0.181 ns is over 0.18 ns at clkbuf_leaf_5__00403_/A (sg13g2_buf_8)
  clocks: slew FAIL, worst 0.183 ns at clkbuf_leaf_6__00403_/A (func slow), 4 pins over the limit in all modes and corners

Sign-off's own electrical check passed, because it holds the clock limit at
the register clock pins. The project's check reads every pin of the clock
network. Net ``_00403_`` is the first stage of a gated subtree: an
``sg13g2_buf_8`` that drives seven leaf buffers spread over 1 mm along the
band, since the flops of that gate spread that far. The tree builder bounds
the slew at the registers only.

The fix is a step of the timing ECO on the routed design (commit
``956df46``, ``flow/eco.tcl``). Before the setup and hold repair it walks
the clock network on the ECO's extracted wires, upsizes each buffer whose
loads see an edge over 0.14 ns, and gives a clock gate in that case a small
buffer beside it, since the gate has one size. The ECO's extraction read
0.153 ns at the worst pin above, where sign-off reads 0.183 ns, hence the
aim of 0.14 ns. On the same routed database the step changed eight drivers
in its first round and one in its second, two of them snapshot gates that
got a buffer, and sign-off's extraction then gave:

::

  clocks: func   slow    10489     0.163     0  clkbuf_leaf_6__00486_/A (sg13g2_buf_4)
  clocks: slew PASS, worst 0.163 ns at clkbuf_leaf_6__00486_/A (func slow), 0 pins over the limit in all modes and corners
  figures: period_ns=8.333 setup_slack_ns=0.79085 hold_slack_ns=0.12956
