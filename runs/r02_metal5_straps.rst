Run 2: Metal5 straps between rails
==================================

The logic's Metal5 straps now run halfway between two rails, 1.2 um wide
on a pitch of 26 rows (98.28 um), and join only the TopMetal1 straps. The
rails reach TopMetal1 through via stacks where the TopMetal1 straps cross
them, as before. Over the SRAMs the dense Metal5 straps still join the
Metal4 supply pins. ``check_power_grid`` finds every shape of VDD and VSS
connected, and the layout checks of ``make ci-flow`` pass.

========================  ==============  ==============
Figure                    Run 1           Run 2
========================  ==============  ==============
Global route overflow     16,115 tracks   0
Metal2 use                36.2%           24.3%
Wire length               2.60 m          2.49 m
Setup WNS, placed         +0.67 ns        +0.68 ns
Setup WNS, global route   +0.72 ns        +0.73 ns
========================  ==============  ==============

::

  Metal2          159330         38775           24.34%             0 /  0 /  0
  Metal4          388092         66302           17.08%             0 /  0 /  0
  Total          1367627        255230           18.66%             0 /  0 /  0

The worst paths are unchanged: SRAM reads into the capture flops at
+0.68 ns, then the reintegration's correction sums (``u_reint.scaled_error``
to ``u_reint.g_channel[3].correction_held[23]``, +0.95 ns, 41 cells deep).
``demod_advance`` reaches the clock gates with 5.06 ns to spare.

Placement puts the lanes as overlapping areas in the west half rather than
as the nine strips of the plan. No fence holds them, since the placement
meets timing and routes without overflow.

What was not run: clock tree, detailed routing, DRC, IR drop and the full
sign-off. Hold at -0.59 ns is before any hold repair.
