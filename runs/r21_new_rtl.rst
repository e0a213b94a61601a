Run 21: the patched RTL through the whole flow
==============================================

Release 1.2 was made as an ECO, but the block's next layout will start from
the patched RTL. This run took that RTL through the whole flow once, in a
clone of its own with ``eco/row_tag_clip.patch`` applied in place and its
own build folder: ``make gds THREADS=4``, then ``make signoff
SIGNOFF_ARGS="-j 8"`` without the release bars, so the kit's extra DRC rules
ran too. It is a record, not a release. The flow and its settings are
release 1.1's, unchanged.

Result
------

The layout closes. Every check of the sign-off passed but the record, which
compares the figures with release 1.1's in ``runs/signoff.csv`` and is
expected to differ for a new layout:

::

  PASS  slack        39 of 39 items passed, 212 s
  PASS  drc          3 of 3 items passed, 3806 s
  PASS  goals        5 of 5 items passed, 0 s
  FAIL  record       19 of 21 items passed, 0 s
          fail setup_slack_ns: 0.59255, recorded as 0.79085 (within 0.167)
          fail wire_length_um: 2.1431e+06, recorded as 2.0936e+06 (within 4.19e+04)
  SIGNOFF FAIL tsp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=================================  ================  ======================
Figure                             Release 1.1       Patched RTL (run 21)
=================================  ================  ======================
synthesized cells, registers       29,024, 7,051     29,047, 7,052
placed cells                       38,512            38,862
cell area, utilization routed      742,926 um2, 57.0%  745,267 um2, 57.1%
wire length                        2.094 m           2.143 m
setup, func slow                   +0.791 ns         +0.593 ns
hold, func fast                    +0.130 ns         +0.140 ns
setup, shift slow                  +1.243 ns         +0.743 ns
power on the workload              28.33 mW          28.64 mW
IR drop                            0.077%            0.070%
DRC, main and extra rules          0                 0
=================================  ================  ======================

The worst setup path is the frame I memory's read data at bit 12
(``u_mem_frame_i.u_ram/A_DOUT[12]`` to ``u_mem_frame_i.read_data[12]``), an
SRAM read path far from the flag. One more register moved the placement
enough to lengthen the wire by 2.4% and to give that read path 0.2 ns less
than release 1.1's worst path. The flow's own report after routing read
+0.65 ns of setup and +0.14 ns of hold on the router's extraction.

A next layout that starts from this RTL would be signed off with a new
record (``--record``).

Views and checks
----------------

Since the sign-off's failed record stopped ``make signoff`` before the views,
``make views checks`` ran them afterwards in the same clone, and every check
passed: scan shift through chains of 881 to 883 flops, four-state reset,
global advance (2,522 of 2,522 flops, 3.77 ns of slack), clock spread
(0.292 ns) and transition (0.161 ns, none over 0.18 ns), layout, the views'
read-back and their timing against the block.
