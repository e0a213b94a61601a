Run 23: six gates instead of eight
==================================

The plan of runs 19 to 22 copied the flag's cones cell for cell from the
patched RTL's netlist, so it held pairs that one kit cell can do: an
inverter feeding a nor2b, and the tag's a22oi feeding an inverter, whose
old select it replaced and left dead. The planner now replaces a new cell
and the one new cell that it alone feeds by a single kit cell of the same
function over their other inputs, and offers the moved pin's old net as an
input (commit ``b9b5c88``):

::

  eco_plan: merged: eco_4 (sg13g2_inv_1) and eco_5 (sg13g2_nor2b_1) merged into one sg13g2_and2_1
  eco_plan: merged: eco_7 (sg13g2_a22oi_1) and eco_8 (sg13g2_inv_1) merged into one sg13g2_a21o_1
  eco_plan: added cells: 6
  eco_plan: removed cells: 0
  eco_plan: patched netlist against the reference on new patterns: 0 points differ, 0 registers missing, 0 unmatched, 0 never moved, PASS

The a21o ORs ``result_clipped`` and ``result_valid`` into ``_21675_``, the
old select of bit 4, which therefore stays. With the merge test inverted, the
planner merged three pairs into buffers and its second comparison failed (2
points differ), so that comparison guards the merge. The planner's
self-tests passed again. The ECO's targets were tightened to the new plan
before this run: at most 8 cells added and none removed.

The patch routed 22 nets. The new register now sits 45 um further east, at
(1570.6, 661.5) um, and shifts between ``u_reint.result_data[17]`` and
``u_reint.running_sum[0]``. Its leaf buffer stands beside
``clkbuf_leaf_2__00267_``. The repair stage again found nothing to repair.
The final DEF has SHA-256 ``4186c5325d71``.

Run 23 was ``signoff run signoff/tsp_eco.toml --record --only
function,logic,layout,timing,project``: 28 passed, and the ``tsp_eco`` rows of
``runs/signoff.csv`` were written again.

==================================  ===============  ===============
Figure                              Run 19           Run 23
==================================  ===============  ===============
cells added, removed                10, 1            8, 0
cells resized, moved                0, 0             0, 0
nets rerouted                       30               25
setup, func slow                    +0.791 ns        +0.791 ns
setup, shift slow                   +1.230 ns        +1.243 ns
hold, func and shift fast           +0.130, +0.146   +0.130, +0.146
flag setup, func slow               +1.231 ns        +0.963 ns
flag hold, func fast                +0.240 ns        +0.239 ns
power on the workload               28.335 mW        28.335 mW
==================================  ===============  ===============

The flag's setup path still starts at
``u_reint.g_channel[2].difference_held[1]``, and is 0.27 ns shorter of slack
with the register further from it, 0.17 ns more than the block's worst. Its
hold path still ends at ``u_tx_east.tp_tag[4]``, now through the a21o.
