Run 3: first clock tree and route
=================================

The placed design of run 2 went on through the clock tree, routing and
the final stage, and sign-off then ran its timing and layout groups
(``--only timing,layout``).

The tree was built with clusters of 8 sinks, the kit's fanout limit, and a
skew bound of 0.3 ns. It has 1,682 buffers, a latency of 1.10 to 1.43 ns
and 331 ps of skew by the builder's own estimate. After the constraints
were read again with the tree built, hold repair at both corners with a
0.1 ns margin added about 400 hold buffers, most at the SRAM inputs. The
router finished with no violations, and no antenna violations remained.

Sign-off passed placement, grid, antenna, macros, parasitics, slack,
corners, power, exceptions, constrained, clocks, sdc, IR drop and routing.
It failed one item:

::

  FAIL  electrical   18 of 19 items passed, 140 s
          fail port_buffers: 83 ports meet logic with no buffer or pad between: afe_cfg, afe_data[11], ...

Every port is registered at the pin, so the pin register's D input (or an
output flop's Q) stood on the port's net with nothing between. Hold at the
fast corner was also thin:

::

  hold_slack_func_fast_1p32V_m40C_ns: 0.013958

The flow's own report had shown +0.06 ns, so a 0.1 ns margin left only
14 ps once sign-off extracted the wires. Run 4 buffers the ports and widens
the margin.

========================  =========
Sign-off figure           Run 3
========================  =========
Setup slack               +0.755 ns
Hold slack                +0.014 ns
Clock skew                0.231 ns
Port skew                 0.121 ns
Clock latency             1.61 ns
Clock slew                62.7 ps
Static IR drop            0.09% (1.1 mV)
Power (workload)          40.9 mW
Wire length               2.02 m
========================  =========

What was not run: DRC, LVS, crossings, structure, equivalence and the
bench on the netlist.
