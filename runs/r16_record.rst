Run 16: the layout of release 1.1 and its record
================================================

Commit ``956df46`` (the clock slew ECO) built in the development folder with
``make gds`` at 8 threads. Its final DEF is byte for byte that of the ECO
trial in run 15 (SHA-256 ``129220ca2708``). The recording run ``signoff run
signoff/tsp.toml --record --only function,logic,layout,timing,project``
passed all 27 checks that it ran and renewed ``runs/signoff.csv``:

::

  figures: ... synth_cells=29024 ... cell_area_um2=7.4293e+05 wire_length_um=2.0936e+06 power_mw=28.334
    period_ns=8.333 setup_slack_ns=0.79085 hold_slack_ns=0.12956 ...
  SIGNOFF PARTIAL tsp (not signed off): 27 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

``make views`` and ``make checks`` then ran on it. The shift, reset,
advance, clock, layout and view timing checks passed. The views'
read-back failed only because the recording run does not judge the GDS, so
its report holds no hash to tie the GDS to; the release run judges it.

The clock check on sign-off's extraction:

::

  clocks: func   slow    10489     0.163     0  clkbuf_leaf_6__00486_/A (sg13g2_buf_4)
  clocks: func   typ     10489     0.127     0  clkbuf_2_2__f_clk_core/A (sg13g2_buf_16)
  clocks: func   fast    10489     0.107     0  clkbuf_2_2__f_clk_core/A (sg13g2_buf_16)
  clocks: spread PASS, worst 0.404 ns (func slow), limit 0.6 ns

The advance check on the final netlist:

::

  advance: 2522 of 2522 demodulator and accumulator flops (100.0%) sit behind gates driven by demod_advance, 85% required
  advance: worst setup slack 2.621 ns at g_lane[6].u_lane.g_entry[3].u_entry_q_gate.u_cell/GATE (period 8.333 ns)

The enable now passes through the write select's AND, so its slack fell
from 4.38 ns in release 1.0 to 2.62 ns.

The power table, ``make measure`` and ``make density`` were taken from this
layout (see the specification's clocking section and the integration
notes). The hold repair of the ECO inserted 1,301 buffers (1,387 when run
12 rebuilt release 1.0), and the final layout holds 3,463 hold cells
(3,801).
