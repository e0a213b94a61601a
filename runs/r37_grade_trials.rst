Run 37: trial layouts at 140 MHz
================================

Four trial layouts (A to D) were built with ``make final THREADS=8`` from the
sources of release 1.6 as they grew, each from the RTL, and signed off at
both grades where the table says so. The worst slack per class comes from
``make grade-timing`` on sign-off's extraction at 7.143 ns, or on the flow's
own extraction where no sign-off ran.

=====  ===================================================  ===============  ===============  ===============  ===============
Trial  Change                                               SRAM reads       Lanes            Reintegration    Other findings
=====  ===================================================  ===============  ===============  ===============  ===============
A      synthesis and layout at 7.143 ns, no advance         -0.192 (flow)    +0.418 (flow)    +0.171 (flow)    125 antenna nets
B      SRAM advance aimed at 0.50 ns from the mean          +0.076           +0.376           +0.107           antenna fails
       capture flop, with the derate
C      aim 0.65 ns, flow setup uncertainty 0.35 ns,         +0.255           +0.340           +0.194           none
       antenna rounds, ID.REVISION 0x17
D      advance to the earliest capture flop without         +0.240           +0.344           +0.161           none
       derate, stop outside 0.55 to 0.80 ns
=====  ===================================================  ===============  ===============  ===============  ===============

Synthesis at the new target rebuilt the lanes' and the reintegration's
adders. In trial A the lanes' worst path went from 29 logic cells and
-0.203 ns on release 1.5 to +0.418 ns on the flow's extraction, and the
reintegration's from -0.240 to +0.171 ns, for 280 more synthesized cells
(29,407 against 29,127). The SRAM reads stayed 0.19 ns short, which only
the clock can pay for.

Trial B's advance came out at 0.49 to 0.56 ns from the mean capture flop
without derate, and sign-off's worst setup at 140 MHz was +0.077 ns on an
SRAM read, too close to the target of +0.05 ns. The flow had read +0.110 ns,
so its extraction is the more optimistic by about 0.03 ns. Trial C aimed
higher and repaired setup against 0.10 ns more uncertainty than sign-off's,
and its SRAM reads gained 0.18 ns. Trial D measured as the clock check
does, and its placement estimate of the advance was 0.585 to 0.639 ns. An
aim of 0.68 ns tapped the same tree stages, so the aim stayed 0.65 ns.

In trials A and B the router ended with one Metal2 spacing marker and left
its own antenna cure out, and 125 nets kept long Metal4 wires on gates.
From trial C on, the routing and ECO stages check the antenna rules after
each detailed route and repair what is over them (``route_detail``). In
trials C and D the first route closed and cured its antennas itself
(110 and more nets bridged), and the check found none left.

Trial D signed off
------------------

Trial D is the layout that release 1.6 builds (same sources for the RTL,
constraints and layout). Its sign-off ran with ``make signoff
SIGNOFF_ARGS="--release -j 6"``, both grades side by side.

====================================  ==========================  ==========================
Figure                                120 MHz                     140 MHz
====================================  ==========================  ==========================
Setup, worst (slow): func, shift      +1.352 ns, +1.157 ns        +0.162 ns, +1.157 ns
Hold, worst: func fast, shift fast    +0.091 ns, +0.099 ns        +0.091 ns, +0.099 ns
Power on the workload                 28.961 mW                   33.783 mW
====================================  ==========================  ==========================

::

  grade: 15409 endpoints of build/signoff/tsp_140/layout/final.def at 7.143 ns, 0 failing
  class                                   ends fail   worst logic cells   data  wire  clock
  SRAM read capture                        256    0   0.240     1     2  6.884    0% +0.543
  SRAM inputs                              304    0   5.099     1     3  0.696   24% -0.672
  demodulator lanes and snapshot          7865    0   0.344    33    34  6.114   12% -0.056
  reintegration                           2754    0   0.161    38    40  6.255   15% -0.135
  advance enable and cos/sin broadcast     212    0   1.335     2    11  4.584   63% -0.624
  control and configuration               3167    0   0.730    15    22  5.788   37% -0.057
  west and east port paths                 195    0   1.112     4     5  5.202   25% -0.199
  reset recovery                           656    0   3.365     0     4  0.635   30%      -

The area without spares is 719,257 um2 (release 1.5: 721,043) and the
layout has 304 hold cells (540), 237 of them on SRAM inputs (535), since the
SRAMs' early clock gives their inputs hold at the slow corner and about
0.3 ns at the fast one.

Trials A to C are not signed off in full: A ran no sign-off, B's and C's
sign-off runs were stopped once their timing, power and antenna items had
reported, C's after its power at both grades (33.865 and 29.031 mW). B's
mutant, power and gate-level items failed because the revision file had
changed under the running bench, which is no finding on the layout.

Record
------

Trial D's layout then renewed ``runs/signoff.csv`` for both grades, one
after the other, with every check but the DRC decks (whose figures the
record does not hold):

::

  signoff run signoff/tsp.toml -D build=<trial D> --only <all but drc> --record -j 10 --out build/signoff/rec_tsp
  SIGNOFF PARTIAL tsp (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
  signoff run signoff/tsp_140.toml -D build=<trial D> --only <all but drc> --record -j 10 --out build/signoff/rec_tsp_140
  SIGNOFF PARTIAL tsp_140 (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

The ``tsp`` rows moved from release 1.5's (setup +0.874 to +1.157 ns, power
28.617 to 28.961 mW, synthesized cells 29,123 to 29,501), and the
``tsp_140`` rows are new (setup +0.162 ns, power 33.783 mW). The release run
must rebuild trial D's final DEF byte for byte for these rows to be its
own.
