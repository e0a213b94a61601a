Run 18: the clip flag of release 1.2 on the bench
=================================================

Release 1.2 sets bit 4 of a row word's tag when one of the word's four
channels is clipped by the final saturation (specification, Spreading and
output). The RTL change (``result_clipped`` in ``tsp_reint``), the model,
the cases and the testbench are the patch ``eco/row_tag_clip.patch``, and
every figure below comes from a copy of the sources with that patch
applied, at 8 lanes unless a line says otherwise. ``make eco-bench`` builds
the copy in ``build/eco/src`` and runs the model's tests, the cases and the
bench at 8 and 4 lanes there.

Before the model knew the flag, the bench failed on the new RTL in one run
only. ``test=config`` reported 15 row words whose tag differed in bit 4,
with the data equal:

::

  ERROR cycle 6345: row word: expected tag 340 data 00007fff80008000, seen tag 350 data 00007fff80008000
  ERROR cycle 6660: row word: expected tag 348 data 00007fff80008000, seen tag 358 data 00007fff80008000

Changed expected words
----------------------

Only ``tests/cases/config.rows`` changed. Its lines 98 to 113 are the two
rows of row 13 in "Results on and past the output limits", plain and then
averaged, whose baselines put channels on and past the limits. The data of
every word is unchanged, and so is every other line of every case file.
The tag gains bit 4 (0x010) in 15 words:

====  ========  ========  ========  ==============================  =============================
Line  Old tag   New tag   Row       a_k of channels 0 to 3          Clipped channels (a_k)
====  ========  ========  ========  ==============================  =============================
98    0340      0350      plain     -32768, -32769, 32769, 0        1 (-32769), 2 (32769)
99    0341      0351      plain     32767, -32769, -32770, 0        1 (-32769), 2 (-32770)
100   0342      0352      plain     -32768, -32769, -32770, 0       1 (-32769), 2 (-32770)
101   0343      0353      plain     32767, 32768, 32769, 0          1 (32768), 2 (32769)
102   0344      0354      plain     -32768, -32769, -32770, 0       1 (-32769), 2 (-32770)
103   0345      0355      plain     32767, 32768, 32769, 0          1 (32768), 2 (32769)
104   0346      0356      plain     32767, 32768, 32769, 0          1 (32768), 2 (32769)
105   0347      0357      plain     32767, 32768, 32769, 0          1 (32768), 2 (32769)
106   0348      0358      averaged  -32768, -32768, 32768, 0        2 (32768)
108   034a      035a      averaged  -32769, -32768, -32768, 0       0 (-32769)
109   034b      035b      averaged  32767, 32767, 32768, 0          2 (32768)
110   034c      035c      averaged  1, -32769, -32768, 0            1 (-32769)
111   034d      035d      averaged  32768, 32767, 32767, 0          0 (32768)
112   034e      035e      averaged  32767, 32767, 32768, 0          2 (32768)
113   034f      035f      averaged  32767, 32768, 32767, 0          1 (32768)
====  ========  ========  ========  ==============================  =============================

Line 107 (tag 0349, a_k = 32767, 0, -32768, 0) keeps bit 4 at 0, because
its channels sit exactly on the limits. Note that channel 3 of every word
in these rows is 0. The baseline helper picks each channel's target by its
index, which left the fourth channel of every word at 0, so the config case
never clips that channel.

The clipping case
-----------------

``model/gen_cases.py`` gained ``clipping`` (run ``+test=clipping``), and the
bench now has 10 runs. The case uses a steady drive phase and constant
samples whose sign sets the sign of each ``y_k``, so a baseline in 16 bits
reaches every target. For an averaged row the image words are written
before the burst as well. The helper ``baseline_targets`` stops the
generator when a target is out of reach.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rows
     - What they cover
   * - row 42 plain, row 21 averaged
     - 32768 alone in each channel position, 32767 and -32768 in every
       position, all four channels clipped in one word, first and last words
       clipped (flags 1 0 1 0 1 1 0 1)
   * - row 21 plain, row 42 averaged
     - -32769 alone in each channel position, two channels clipped in one
       word, first and last words exactly on the limits (flags 0 1 1 0 1 1 1 0)
   * - four register reads after each burst
     - Accepted from 37 cycles after the last beat, their readbacks leave just
       before word 0 and just after word 7 (two and two at 8 lanes, three and
       one at 4 lanes). Their tag bit 4 is set, except around averaged row
       21, whose clipped first and last words meet tags 0xFEF and 0x2C1.

Averaged targets alternate between an odd and an even ``d_k + M_k``, so
both rounding cases meet each limit. The placement of the readbacks was
read from a trace of the east port at both lane counts.

Results
-------

``make model-test`` ran 25 tests, which passed. Two of the three new tests
failed when the model's flag was changed to ``>= 32767``, and two when it
ignored the lower limit. ``make cases`` reported ``tests/cases matches the
model``.

===================  =============================================  =====
Target               Result                                         Runs
===================  =============================================  =====
``bench``            10 passed, latency 45, burst 1,024 cycles      1.9 s
``bench-lanes4``     10 passed, latency 46, burst 2,047 cycles      2.5 s
``bench-selfcheck``  bad_expect failed as required                  0.0 s
===================  =============================================  =====

``signoff run signoff/tsp.toml --only lock,design,bench,mutants,coverage``
in a patched copy of the project spent 320 s in its checks (``make
eco-signoff-ci`` runs the same checks on ``signoff/tsp_eco.toml``):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        13 of 13 items passed, 65 s
  PASS  coverage     3 of 3 items passed, 66 s
  PASS  mutants      2 of 2 items passed, 187 s
  SIGNOFF PARTIAL tsp (not signed off): 5 passed; not run: gatesim, ...

All ten runs took 2.47 s together, against 40 s allowed. Coverage is 100%
of lines (420 of 420) and branches (144 of 144). The mutants check caught 28
of 30 over all modules and 19 of 20 in control logic, with the three
survivors of release 1.1 (``u_nco.phase[7]``, an entry gate's clock and
``config_write``), which the mutant proofs cover. Its draw holds one mutant
of the changed lines, ``below[0]`` stuck at 0 in the flag's OR, and
``test=clipping`` caught it.

Mutants of the flag
-------------------

``python3 tests/eco/clip_mutants.py``, run in the patched copy, runs the clipping case at 8 lanes on
27 single-point mutants of the four changed lines: both comparisons and
their constants, the OR (each channel dropped, AND, XOR, one side only),
the register (stuck, inverted, held, sticky) and the tag (bit 5, bit 3,
bit 5 set, inverted, the release 1.1 tag). It took 8.5 minutes:

::

  clip mutants: control passes (18 s)
  clip mutants: .../bad_rows/clipping.rows line 2: 0a907fff80007fff7fff -> 0a807fff80007fff7fff
  clip mutants: .../bad_rdbk/clipping.rdbk line 4: 000100000000000000000 -> 000000000000000000000
    test=clipping,cases=.../bad_rows    0.0 s  ...  failed as required
    test=clipping,cases=.../bad_rdbk    0.0 s  ...  failed as required
  clip mutants: 27 of 27 caught
  clip mutants: PASS

The copies with one tag bit 4 inverted fail on the bench's tag compare:

::

  ERROR cycle 394: row word: expected tag a80 data 7fff80007fff7fff, seen tag a90 data 7fff80007fff7fff
  ERROR cycle 392: readback: expected tag 000 data 0000000000000000, seen tag 010 data 0000000000000000

On the config case alone (``--test config``, ten of the mutants) the script
failed, as it must on a survivor: ``flag_without_channel_3`` survived, for
the reason given above. The clipping case catches it.

Not run
-------

The flag was checked on the RTL only. Gate-level simulation, synthesis,
equivalence and the layout of the ECO were not run, and neither was the
mutant script at 4 lanes. The runs table has no row for this run, since it
reached no stage of the flow.
