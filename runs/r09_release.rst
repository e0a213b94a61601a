Run 9: release at the release bars
===================================

The release run is ``make signoff SIGNOFF_ARGS="--release -j 12"`` in a
fresh clone of commit ``0060d2d``, with an empty build folder: synthesis,
the layout to GDS, the whole sign-off at its release bars in both modes,
then the project's own checks. It took 14 minutes:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 108 s
  PASS  electrical   19 of 19 items passed, 103 s
  PASS  clocks       10 of 10 items passed, 166 s
  PASS  mutants      2 of 2 items passed, 128 s
  PASS  lvs          10 of 10 items passed, 629 s
  PASS  drc          3 of 3 items passed, 725 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  checks: checks-shift PASS
  checks: checks-reset PASS
  checks: checks-advance PASS
  checks: checks-clocks PASS
  checks: checks-layout PASS

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules
out. They ran apart on the same GDS in the same clone (``signoff run
signoff/tsp.toml --only drc -j 8 --out build/signoff/drc-extra``, without
``--release``), in 42 minutes:

::

  PASS  drc          3 of 3 items passed, 2545 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL tsp (not signed off): 1 passed; not run: lock, design, bench, ...

The release bars compare the run's figures with ``runs/signoff.csv`` and
refuse ``--record``. The record was therefore written by a run of its own
on the same layout (run 8), and the release run's record check compared
against it. The flow's final DEF of this run is byte for byte the one of
run 8. Every item passed, so ``signoff/pending`` holds nothing.

A first release run in a clone that could not reach the locked limits gave
the same results with ``lock`` not applicable (29 passed), and was repeated
in a clone that reaches them. ``make views`` then built the hand-off views
from the same layout in the same clone, and its checks of the abstract and
timing views passed.

Surviving mutants
-----------------

The mutants check passed with 29 of 30 mutants caught over all modules and
19 of 20 in control logic. The two survivors are the same as in run 7, in
``mutants/mutants.csv`` of this run:

::

  10,all,survived,,"rtl/tsp_nco.sv:72: u_nco.phase[7] inverted (Yosys's $dff, pin Q, bit 7 of 16)"
  102,control,survived,,"rtl/tsp_mem_sched.sv:70: u_config.config_write stuck at 0 in '~config_write', in the logic of u_mem_sched.read_next"

No test written from the specification catches either of them, and
``make mutant-proofs`` shows why. Inverting bit 7 of the phase register
flips the stored bit on every hold step, and an instant has an odd number of
hold steps (3 at 8 lanes, 7 at 4), so the phase is right at every add, and
the table index (``phase[15:10]``) never sees the bit. The NCO miter proves
the cos/sin pairs equal after each load at both lane counts. The second
mutant adds a memory read to each configuration write, and the word that it
captures is replaced by the next read before anything samples it. The
scheduler miter proves the readback words equal where the design samples
them in function mode. In test mode the memories are disabled and the east
link is not defined (interface, East link), and only there does the mutant
change a readback word. Each proof has a control that must fail, and both
failed (at steps 13 and 9). The proofs cover one module each, and the step
from them to the ports rests on the argument above, which
``tests/proofs/README.rst`` states with its limits.

Worst paths
-----------

The excerpts below come from sign-off's timing reports of this run
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), unless said otherwise.

Setup at slow in function mode. The five worst paths of ``clk_core`` all
lie in the reintegration's pass 2, from the scaled closing error to the held
correction of a channel:

::

  0.8750   u_reint.scaled_error[3]  -> u_reint.g_channel[3].correction_held[24]
  0.9004   u_reint.scaled_error[3]  -> u_reint.g_channel[3].correction_held[22]
  0.9225   u_reint.scaled_error[3]  -> u_reint.g_channel[3].correction_held[23]
  0.9355   u_reint.running_sum[1]   -> u_reint.scaled_error[37]
  0.9503   u_reint.scaled_error[2]  -> u_reint.g_channel[2].correction_held[22]

The worst path is logic depth: 38 gates after the launch flop, 6.33 ns of
the 8.333 ns period, almost all of them ``a21o``, ``a21oi``, ``nand`` and
``nor`` gates of one carry chain, with no net over 24 fF. The capture clock
also arrives 0.16 ns before the launch clock, because the two flops sit
behind different clock gates. The fourth path is the
running sum's carry into the scaled error. If margin were needed, the next
step would be a carry-lookahead form of these two additions at synthesis,
and after that a second register stage in pass 2, which is an RTL change
(the row latency has 3 cycles of room under its 48-cycle limit).

The SRAM read paths come next. They are not among sign-off's five, and a
timing session on this layout and its slow SPEF, with the 5% derate, gives
for the worst:

::

  u_mem_frame_q.u_ram/A_CLK      1.446  clock network delay
  u_mem_frame_q.u_ram/A_DOUT[3]  6.768  clock to output
  rebuffer1385/X                 0.234
  u_mem_frame_q.read_data[3]/D   8.453  arrival
                                 0.956  slack (MET)

The SRAM's clock-to-output time is 81% of the period, and the path gains
0.15 ns from the SRAMs being clocked earlier than the capture flops. More
margin would come from clocking the four SRAM clock pins earlier still,
within the 0.6 ns skew limit (0.43 ns spent).

Hold at fast. The worst hold paths are the same in both modes, from the
lanes' accumulators into the snapshot:

::

  func  0.1263   g_lane[0].u_lane.g_entry[1].entry_i[13] -> u_snapshot.g_slot[17].held[27]
  func  0.1338   g_lane[0].u_lane.g_entry[2].entry_i[28] -> u_snapshot.g_slot[17].held[40]
  func  0.1345   g_lane[0].u_lane.g_entry[2].entry_q[15] -> u_snapshot.g_slot[17].held[14]
  shift 0.1263   g_lane[0].u_lane.g_entry[1].entry_i[13] -> u_snapshot.g_slot[17].held[27]

These are short flop-to-flop transfers whose launch is gated by the advance
clock gates, so the launch clock arrives late. The ECO brought them to its
margin of 0.15 ns on the flow's extraction, and sign-off reads 0.126 ns.
More hold margin would come from a larger ECO hold margin, at the cost of
more buffers (1,375 for the present 0.15 ns).

Scan shift. The worst shift paths at slow run from the last flop of a chain
to ``scan_out`` and from ``scan_in`` to the first flop, against the 40 ns
shift period and the port budgets:

::

  28.6024  u_reint.image_valid[23] -> scan_out[2]
  28.6229  u_mem_sched.memory_read[2] -> scan_out[1]
  28.7952  scan_in[6] -> u_link_rx.pin_data[73]/SCD

The tightest shift-mode setup path is the reset input's bounded delay to
the configuration's clock gates (+1.095 ns, ``rst_core_n`` to
``u_config.g_phase[26].u_phase_gate``), against the 4.0 ns that the port
constraints allow the reset in both modes. In shift the reset passes the
synchronizer's test mux and reaches the gates' enables through the reset
buffer tree, whose last three stages are ``sg13g2_buf_1`` cells at fanouts
of 6 to 8 (0.3 to 0.45 ns each). Larger buffers there would be the first
step if this path needed margin.

Global route. The routing stage's global route (``logs/7_route.log``) had
no overflow on any layer, and its tightest area was at 92% of what detailed
routing can fill:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          159374         43090           27.04%             0 /  0 /  0
  Metal3          282335         68068           24.11%             0 /  0 /  0
  Metal4          388332         72763           18.74%             0 /  0 /  0
  Metal5          538203         93632           17.40%             0 /  0 /  0
  Total          1368244        277553           20.29%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (1411.2, 302.4) (1440.0, 331.2) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

The ECO's incremental global route printed no congestion report. Metal2
carries the most demand for its resource, because the cells' pins are on
Metal1 and Metal2 and Metal2 is eased by 0.65 for them. If routing
resources were short, Metal5 has the most room, but it also carries the
power straps.

Placement and clock tree
------------------------

``make measure`` on this run's layout and parasitics gave the figures of the
specification's clock gating and floorplan sections and
``runs/tsp_units.png``:

::

  clock: buffers 1586, clock gates 227, sinks 7023
  clock: levels registers min 6 max 9, SRAMs min 7 max 7
  clock: insertion slow registers mean 1.694 min 1.552 max 1.767 spread 0.214 ns
  clock: insertion slow SRAMs mean 1.360 min 1.337 max 1.378 spread 0.041 ns
  clock: insertion fast registers mean 0.742 min 0.682 max 0.797 spread 0.115 ns
  clock: insertion fast SRAMs mean 0.615 min 0.591 max 0.639 spread 0.048 ns
  advance: 2525 flops behind 91 gates, distance gate to flop worst 555.0 mean 165.3 um

==============================  ===========  ===========
Figure                          Run 8        Run 9
==============================  ===========  ===========
Setup slack, worst              +0.875 ns    +0.875 ns
Hold slack, worst               +0.126 ns    +0.126 ns
Power (workload)                42.1 mW      42.1 mW
Utilization, routed             56.9%        56.9%
DRC markers, release deck       0            0
DRC markers, extra rules        not run      0
==============================  ===========  ===========

Not checked: metal density (the deck ran without density rules, and the
flow lays no fill), the inside of the SRAMs in DRC and LVS, and 364 compare
points of the rtl check, which rest on random cycles.
