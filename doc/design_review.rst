Pontoise-TSP design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and each fault below was shown with a failing case.
A second reading of the plan added the cases SR-1 to SR-3. Every fix is in the
specification, and the last column names the testbench run or the flow check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The beat register was counted as a demodulator stage, so the burst's
       last beat reached the products but never the accumulators before the
       snapshot, and every row lost its last instant.
     - serious
     - The beat register is the pin register, with three stages behind it,
       and two flush steps carry the last beat into the accumulators.
     - ``test=framing`` (rows whose only non-zero samples are in the last instant)
   * - DR-2
     - Recounted with the pin register, word 0 left at cycle 47 at 8 lanes
       and at cycle 50 at 4 lanes, over the limit of 48.
     - serious
     - Two flush steps at any LANES, snapshot in the next cycle, baseline word
       0 read at cycle 40. Word 0 leaves at 45 (8 lanes) and 46 (4 lanes).
     - every run (latency of every row); ``make bench-lanes4``
   * - DR-3
     - A skid buffer at 4 lanes let the last beat wait behind queued beats, so
       latency changed with the AFE's pattern.
     - serious
     - No skid buffer. ``afe_ready`` is computed one cycle ahead from the step
       schedule.
     - ``test=pacing`` (paced, clumped and irregular bursts, one latency)
   * - DR-4
     - Registers copied at burst start were overwritten by the next burst
       before the previous row's reintegration read them.
     - serious
     - Phase codes, row index and averaging flag are taken at the snapshot,
       and ``afe_ready`` stays low from the last beat to the snapshot.
     - ``test=config`` (phase code written in the last instant, then a back-to-back burst)
   * - DR-5
     - The cos/sin path is two registers longer than the data path, so a
       burst's first beats used the previous burst's pair.
     - serious
     - Every burst starts with a burst-start packet and two priming steps.
     - ``test=framing`` and the first burst after each reset in ``test=reset``
   * - DR-6
     - A block reset in mid-burst made the next beat count as beat 0, and
       every later row was out of frame.
     - serious
     - Bursts are framed by the burst-start packet, and beats outside a burst
       are dropped and counted.
     - ``test=reset`` (reset in mid-burst, leftover beats dropped and counted)
   * - DR-7
     - In scan shift, chain data drove the memory enables and wrote random
       words, baselines included.
     - moderate
     - The SRAM wrapper holds A_MEN low while ``scan_en`` or ``test_mode`` is
       high.
     - ``test=memory`` (memory writes offered in test mode) and the scan
       shift simulation of the final netlist
   * - DR-8
     - A burst shorter than about 14 instants let the next row's pass 1
       overwrite running sums that pass 2 still read.
     - minor
     - Burst lengths outside 64 to 1024 are rejected and flagged.
     - ``test=framing`` (writes of 63, 64, 1024 and 1025)
   * - DR-9
     - At 4 lanes, values 4 to 7 of a beat were sent to lanes that do not
       exist, and the edge lane counted beats instead of steps.
     - minor
     - Value v goes to lane v mod LANES, entry v div LANES. The edge lane adds
       on the last step of an instant.
     - ``make bench-lanes4``
   * - DR-10
     - The size estimate did not add up and left out about 600 flops.
     - moderate
     - Estimate corrected. LANES stays 8 unless the first synthesis is far
       above 31,000 cells.
     - first synthesis, recorded in the runs table
   * - DR-11
     - An SRAM clock lead on top of the register spread exceeds the 0.6 ns skew
       target, and the hold on about 300 SRAM inputs was not in the area.
     - moderate
     - Through release 1.5 the lead was limited by the measured spread, the
       SRAM clock pins were counted in the clock check's spread, and hold
       delay was budgeted. From release 1.6 the SRAMs lead by a planned
       advance of 0.55 to 0.80 ns, which the 140 MHz read path needs, and
       the check holds the spread of the registers alone to 0.6 ns and each
       SRAM's lead to its plan. The spread over every clock pin is reported
       beside it and is 0.831 ns at the slow corner on release 1.6, a
       departure from the target (specification, Clock spread).
     - clock check on the routed layout (register spread, SRAM leads, spread
       over every pin); hold in sign-off
   * - DR-12
     - The middle band is 672 um, and nine 75 um strips left no room for the
       cells along the SRAM pin edges.
     - moderate
     - Strips of 74 um for the west pins and a row of about 20 um along each
       SRAM pin edge. The lanes were left unfenced, because each lane's
       widest connection is to its snapshot slots (specification,
       Floorplan).
     - ``make check-floorplan``, ``make measure``
   * - SR-1
     - Memory writes and readback requests sent back to back while a row uses
       the memories or the east port found no free cycle and were lost.
     - serious
     - A request queue of 4 entries and at most 4 owed readback words, with
       ``afe_ready`` low while either is full, so nothing is dropped.
     - ``test=memory``
   * - SR-2
     - After reset the first burst could be row 31, and rows that were never
       written since reset were then averaged with random image data.
     - serious
     - One image-valid flag per row, cleared by reset and set at the row's
       write-back. Only rows with the flag set are averaged.
     - ``test=first_frame`` (rows 31 to 55, then 0 to 30, after reset)
   * - SR-3
     - A burst-start packet inside an open burst left the beat count and the
       banks misaligned, and a corrupt row was sent and stored.
     - serious
     - The open burst is abandoned without output, the new burst restarts,
       and STATUS.BURST_ABANDONED is set.
     - ``test=framing`` (new burst start after 0, 1, 30 and 255 beats)

Changes after the review
------------------------

Two changes to the plan were made during the RTL design and were checked in
the same way, by working the case that could break them.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - Id
     - Case worked
     - Severity
     - Outcome
     - Covered by
   * - DR-13
     - The 8 x 64 image prefetch was removed: the previous image is read in
       pass 1 and added to the running sums as they are stored. A
       configuration write to the image between that read and pass 2 would
       then be lost from the row.
     - none found
     - Configuration accesses wait for the end of the row's memory window,
       which begins at the snapshot, before the first pass 1 read. The sum
       ``S_k + M_k - corr_k - B_k`` is the same integer as ``d_k + M_k``.
     - ``test=memory``, ``test=first_frame``
   * - DR-14
     - ``afe_ready`` must answer a transfer in the next cycle, so its flop and
       the step enable see ``afe_valid``, ``afe_cfg`` and a few packet bits
       through gates, not through a pin flop. An input delay of 3.3 ns leaves
       about 4.4 ns for those gates at the slow corner.
     - none found
     - Kept. Every other west input has a pin flop with no logic in front.
       The input paths are timed with the specification's budgets in both
       modes.
     - sign-off timing, ``afe_*`` input paths

Addressed accumulator bank
--------------------------

Release 1.1 replaced each lane's rotating bank by an addressed bank, whose
entries are clocked only on the steps that write them, and isolated the
configuration's data inputs. The change was reviewed like the plan, by a
reviewer who had only the requirements and the changed sections of the
specification and RTL. The reviewer compared the new lanes with those of
release 1.0 in simulation, on random step and tag sequences from the
demodulator control, with abandoned bursts at every beat count, resets at
random points and both sizes (about 54,000 closed bursts), and found no
difference within the interface's rules.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - Only 24% of the demodulator's flops sit behind gates enabled by
       ``demod_advance`` alone. The 85% share of the requirement on the
       global advance holds only under a stated reading of "driven by".
     - serious
     - The Demodulator pipeline section states the reading: the AND of
       ``demod_advance`` with one step register of the gate's own unit, and
       nothing else. The advance check evaluates every enable that
       ``demod_advance`` reaches and reports both shares.
     - ``make checks`` (checks-advance: 100%, 24% plain); bad input
       ``advance_unregistered_term.py``
   * - AR-2
     - The first wording admitted any register of the unit behind a plain
       advance gate, such as one loaded from a configuration bit, which
       could stop the entries while ``demod_advance`` pulses and still count
       toward the share.
     - minor
     - The register must take its next state only from registers behind
       plain advance gates. The check follows the register's input logic.
     - ``make checks``; bad input ``advance_foreign_select.py``
   * - AR-3
     - The write select returns to entry 0 only on a load step that follows
       a step without the load mark. With ``afe_ready`` ignored at LANES = 4,
       a burst-start packet taken in the cycle after a beat gave the first
       priming step the old burst's load tag, and every entry of the new
       burst was misplaced. The rotating bank was right there.
     - minor
     - No RTL change. The interface's ready rules exclude the case
       (``afe_ready`` is low in the cycle after each beat at LANES = 4 and
       after each burst-start packet), and the specification now states the
       dependence.
     - ``make bench`` and ``make bench-lanes4``, ``test=framing`` (new
       burst after 0, 1, 30 and 255 beats)
   * - AR-4
     - The specification left out the write select's reset value, which two
       tags the first load step compares, and the tag registers among the
       gated demodulator flops.
     - remark
     - Added to the Demodulator pipeline and Clock gating sections.
     - ``test=reset`` (reset in mid-burst, first burst after reset)
   * - AR-5
     - Timing: the AND puts a gate between a flop on a gated clock, which
       launches late, and the gate's enable, which the gate checks early.
     - remark
     - Timed as any other path in one cycle. No exception covers it.
     - sign-off slack (clock gating checks); ``make checks`` (advance
       enable timing)
   * - AR-6
     - The configuration's isolation: every consumer of the isolated bits is
       qualified by the packet strobe in the same cycle, or loaded only with
       a packet, so no register, queue entry or readback word can change.
     - none found
     - Kept.
     - ``test=config``, ``test=memory``
   * - AR-7
     - Outside the change: a sample beat in the cycle right after a
       burst-start packet is counted before the burst opens, and the burst
       gets one data step less.
     - none found
     - Excluded by the interface's rule that ``afe_ready`` is low in the
       cycle after a burst-start packet, unchanged from release 1.0.
     - ``test=framing``

Clip flag of the row tag
------------------------

Release 1.2 sets bit 4 of a row word's tag when a channel of the word was
clipped, as an ECO on the release 1.1 layout. The change was reviewed by a
reviewer who had only the requirements, the change and the changed sections
of the specification, interface and RTL. The reviewer wrote an own bench and
a model of the row arithmetic from the specification, and ran both sizes
against that model and against release 1.1, cycle by cycle with only bit 4
of the row words masked: 466,565 cycles, 880 rows (364 averaged), 6,738 row
words (2,182 of them flagged), 772 readbacks and 62 resets. No difference
and no model error was found. The flag came in its own word's cycle for 29
flag patterns on rows 262 cycles apart, readbacks right before word 0 and
right after word 7 kept all 12 bits of their tags with every combination of
the two bit 4 values, resets in the middle of a row's words left every output
zero while ``tp_valid`` was low and no stale flag on the next row, and
averaged results met both limits on both rounding cases. Seven planted faults
(the flag a word early or late, taken from ``d_k``, ``>=`` at 32767, ORed into
readbacks, a sequencer that survives reset, a tag not cleared when idle) each
failed the probe aimed at it. Two findings remain, neither a fault of the
block.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CF-1
     - Firmware cannot tell release 1.1 from release 1.2: the ID register
       reads 0x54535001 in both, so on a release 1.1 block firmware sees a
       flag that is never set.
     - low
     - None in the block, since the change keeps every register. The
       integration notes tell firmware to take the release from the chip's
       own identification.
     - ``test=config`` and every case's prologue (ID readback unchanged)
   * - CF-2
     - The row tag table said "clipped to 32767 or -32768", which reads as if
       a result of exactly 32767 set the bit.
     - low
     - The table now says "above 32767 or below -32768, before saturation",
       as the specification does.
     - ``test=clipping`` (results of exactly 32767 and -32768 in every channel
       position give 0)

Of the areas that the review worked through, ``test=clipping`` covers the
flag's cycle, the readbacks on both sides of a clipping row and the averaged
limits, at 8 and at 4 lanes. A reset in the middle of a clipping row's words
was covered by the review's own probe only until release 1.3, which added
``test=clip_reset``.

Release 1.3: revision field and spare cells
-------------------------------------------

The revision field and the spare-cell plan (specification, Late changes) were
read against the requirements by a reviewer who had no part in them, with a
first layout of the plan to work cases on. The reviewer simulated the
netlist's 32 ID readback inputs on 65,536 random patterns: the release 1.3
netlist with bits 0 to 2 moved to the other tie cell equals a synthesis at
0x14, and every value from 0x00 to 0xFF can be reached by moving nets alone.
Unused ties survived every stage once buffer removal skipped kept cells, and
tie splitting and buffer removal left kept cells alone in trial sessions.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - The eight tie pairs were fixed at one spot in the floorplan, but the
       gates that read the bits were placed 130 to 220 um away, so every bit
       net used Metal4. Stepping 0x13 to 0x14 would have removed Metal4 and
       Via3 wiring, which the metal-only plan excludes.
     - serious
     - Each pair is placed beside its reader after global placement, fixed,
       and the bit nets are kept out of repair.
     - ``make checks-spares`` (pair abutted, reader near, bit nets on Metal1
       to Metal3), with a bad copy for each
   * - RS-2
     - The ECO planner stopped on the 30 spare registers ("only in the
       released netlist"), so every ECO on release 1.3 would stop before its
       plan.
     - serious
     - The planner leaves registers named ``spare_*`` out and lists them.
     - ``make eco-plan-selftest`` (control plan on release 1.3 gives no
       point, planted faults still caught)
   * - RS-3
     - With only metal-only ECOs stepping the field, a functional ECO would
       keep 0x13 (the fault CF-1 again), and a later release could read the
       same value as an earlier ECO. 0xFF plus one wraps to 0x00 and on to
       0x01, the value of releases 1.0 to 1.2.
     - serious
     - Every signed-off layout takes the next unused value from 0x13 up,
       without wrap, and the interface lists the values. The ECO flow stops
       on a patch that does not raise REVISION.
     - the revision step's run (run 28), and ``make revision-selftest``
       (a used value refused), in CI
   * - RS-4
     - The interface's register table still gave ID as 0x54535001 with one
       field, against the RTL and the model.
     - minor
     - The table gives 0x54535013 and both fields.
     - ``test=config`` and every case's opening ID readback
   * - RS-5
     - 12 of the 30 groups moved into the rows in front of the SRAM pin
       edges, which are kept for read capture, write drivers and hold delay.
     - minor
     - Groups keep at least ten rows from each pin edge.
     - ``make checks-spares`` and the SRAM paths' slack at sign-off
   * - RS-6
     - One group held release 1.2's ECO by cell count only. A register that
       must hold its value on the ungated clock needs a multiplexer, and the
       group's only MUX2 would then be gone for a data multiplexer. The spare
       clock buffer cannot become a leaf where its parent's slew needs a
       larger driver, which a metal-only ECO cannot give.
     - minor
     - A second MUX2 in each group. The specification states the hold
       multiplexer method and that a group serves a fix of a few bits.
     - the group table in the specification; ``make checks-spares`` (masters
       of every group)
   * - RS-7
     - A spare wired to a design net routes that net again whole, and 72% of
       the nets of 100 to 200 um use Metal4 or Metal5, so such a change is not
       confined to Metal1 to Metal3 as the revision step is.
     - minor
     - The specification says that a spare change names its own layers.
       Routing only a new branch is left open.
     - open in the README; the revision step (run 28) routes its moved nets
       again whole, on Metal1 to Metal3
   * - RS-8
     - The spacing was measured to a group's centre, while the specification
       speaks of a whole group; the far corner adds up to 19 um.
     - note
     - The spare check measures to the farthest cell of the nearest group.
     - ``make checks-spares``
   * - RS-9
     - "About 2% of cells" did not say whether tie cells count. 210 of the
       780 spare cells were ties.
     - note
     - The specification gives the share with and without the tie cells.
     - the spare figures of the release run

CF-1 is closed by the revision field: release 1.3 reads 0x54535013, and
releases 1.0 to 1.2 read 0x54535001.

Release 1.4: STATUS.ROW_CLIPPED from spare cells
------------------------------------------------

The plan of release 1.4 (specification, Release 1.4: STATUS.ROW_CLIPPED,
and the interface's rules for bit 5) was read against release 1.3's layout
by a reviewer who had no part in it, with the first ECO layout to work cases
on. The reviewer evaluated the cone of every joined net of release 1.3's
netlist exhaustively and found each to have the function that the plan
gives, simulated the patched gates against the RTL's equations on 45,056
cases (every opcode, bad ones included, and addresses 0x06, 0x46 and 0x86),
found that no released net already has the function of any of the seven
cells, and timed the ECO layout with its extracted parasitics. No finding
is a fault of the gates or of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - A copy of the patched netlist whose read gate decodes register 0x05
       (``_06075_``) for 0x06 makes STATUS bit 5 read 0 and NCO_STEP bit 5
       read ROW_CLIPPED. The planner's random comparison passed it with
       seeds 3, 4 and 7, so the metal path could have routed it.
     - minor
     - The patch step also proves the patched netlist equal to the changed
       RTL formally, before routing.
     - the 9_metal stage; on that copy the proof ends NOT-EQUIVALENT and
       names the AND2 (run 30)
   * - RR-2
     - The plan's timing estimate used ideal clocks. With the built tree the
       queue entries' hold slack is 0.26 ns, not 0.32, since their gated
       leaf arrives 0.1 ns after the spare register's.
     - minor
     - The estimate propagates the clocks; the plan's table gives the new
       figures.
     - the patch step's estimate lines
   * - RR-3
     - The estimate left out released paths through joined nets. Two NOR2_1
       decode nets grew from 69 and 130 um to about 300 um and 0.85 ns of
       slew, and setup through ``_06064_`` fell from 2.75 to 2.26 ns.
     - minor
     - The estimate also times every path through each net that gains a
       branch.
     - the plan's table; sign-off's electrical and slack checks
   * - RR-4
     - The plan named five masks, but Metal1 does not change: every new
       Via1 lands inside a cell's own Metal1 pin.
     - minor
     - The target names Via1, Metal2, Via2 and Metal3, and the mask
       comparison requires exactly those.
     - ``make eco-masks``
   * - RR-5
     - The revision check only required a value above the release's, so a
       patch with 0x14, which the signed-off dry run had used, or 0x16
       would have passed.
     - minor
     - The flow keeps the used values and requires the next one.
     - ``make revision-selftest`` (a used or skipping value must be
       refused)
   * - RR-6
     - The first patch held only the RTL, so the bench and the workload
       still expected ID 0x54535013, and sign-off's power and IR checks
       stopped on the workload.
     - minor
     - The patch holds the model, the bench and every changed case. The
       sources now hold them, and ID lines no longer name the revision.
     - the bench, in CI
   * - RR-7
     - The interface implied that a read after a clipped word always returns
       the bit, said nothing of a clear between, gave no way to know whether
       the bit exists, and had no collision row for a write against a word.
       A read in cycle 100, a clipped word in cycle 101 and a write of 0x2F
       in cycle 102 clear a word that no read reported.
     - minor
     - The interface states the clear between, advises writing back only the
       bits read as 1, gives REVISION 0x15 as the first layout with the bit,
       and adds the collision row.
     - the row_clipped case (writes of 0x20 and 0x0F after reads)
   * - RR-8
     - The flow starts every ECO from release 1.3 with one patch, so a later
       change would lose ROW_CLIPPED.
     - note
     - The sources fold the patch in, and the ECO targets stop on them
       until their own base layout is signed off.
     - ``make eco-guard-selftest``, in CI
   * - RR-9
     - The plan called group 12 the nearest to the configuration decode;
       groups 11 and 27 are nearer.
     - note
     - The specification gives the distances and why group 12 is still
       taken.
     - --
   * - RR-10
     - ``net2739`` now drives exactly 8 loads, the kit's fanout limit. The
       used register keeps its laid-out net name, and the power table's
       spare row still counts the used cells.
     - note
     - Stated; the fanout is within the limit that sign-off checks.
     - sign-off's electrical check

RS-7 is closed: a net that gains a pin now keeps its wiring and gets a
branch, so Metal4 and above stay as laid even where a joined net uses them.

Revision out of the expected readbacks
--------------------------------------

After release 1.4 the sources took its patch in, and the revision left the
expected readback lines: an ID line holds the block identifier with flag 2,
and the testbench checks the revision byte against the model's revision
file, which it reads at run time (specification, Revision field). Before it
was committed, the change was read by a reviewer who had no part in it,
looking for ways it could pass a wrong ID. The reviewer ran the model's
tests, the case generator, the revision check with its bad inputs and the
bench's bad inputs in a copy of the tree, and probed the revision file's
readers with malformed files. Gate-level simulation, sign-off, the 4-lane
runs and the mutant runs were not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The ECO's design file pointed the bench at the root's revision file,
       so the sign-off of any ECO that steps the revision would fail its
       bench on "revision 17 seen, the model's is 16".
     - major
     - The ECO's design file adds ``+revision_file`` of the patched copy to
       every run.
     - none on these sources, since every ECO target stops on them
   * - RV-2
     - ``eco-bench`` ran the bench's bad inputs in the patched copy, which
       lacked ``tests/checks``, so every ECO release would stop there.
     - major
     - The copy takes ``tests/checks`` too.
     - none on these sources, as RV-1
   * - RV-3
     - ``make release`` never ran the revision check, so an RTL package and
       a revision file that both took a used value would pass the bench and
       sign-off.
     - minor
     - ``make release`` starts with ``make revision-check``.
     - ``make release``
   * - RV-4
     - With no value reserved, the sources check refused sources that
       rebuild a signed-off base layout, whose value is used. The used values
       live in each commit's ECO make include, so an ECO built in an older
       worktree does not see values used later.
     - minor
     - With none reserved, the sources must take a used value. The ECO
       release runs only the check's self-test, and the ECO copy is judged
       as a change. The used list must be brought up to date by hand in an
       older worktree (``REVISIONS_USED`` on the command line).
     - ``make revision-selftest`` (sources_released, sources_unreleased)
   * - RV-5
     - The revision check's pattern read a REVISION line inside a comment
       and missed one written with ``8'H``, so a package set to 0x15 passed
       as 0x16. The bench caught it.
     - minor
     - Comments are removed first, ``'H`` is read, and any second REVISION
       assignment fails.
     - ``make revision-selftest`` (package_comment, package_twice)
   * - RV-6
     - The bench read the revision file with ``$readmemh``, which takes
       ``016``, ``0x16``, ``1_6`` and ``@0 16`` as 0x16, while the model
       refused them and took ``+6`` as 0x06.
     - minor
     - The bench parses the file itself, and the model and the check take
       exactly one token of two hex digits. Sixteen forms gave the same
       verdict in the bench and the model.
     - ``make bench-selfcheck`` (loose_revision), the model's tests
   * - RV-7
     - Nothing stopped an ECO's patch from editing the testbench or its
       cases, which the ECO's sign-off reads from the patched copy.
     - minor
     - The patched copy's ``tb/`` and ``tests/cases/`` must equal the
       tree's, or the ECO stops.
     - none on these sources, as RV-1
   * - RV-8
     - ``design.json`` did not list the revision file among the bench's data,
       and a ``+revision_file`` plusarg there would redirect sign-off's
       bench without notice.
     - note
     - The file is listed. No plusarg names it in ``design.json``.
     - sign-off's design and bench groups
   * - RV-9
     - ``--expect-message`` requires the named error, not that it is the
       only one. The used list left out 0x01, the value of releases 1.0 to
       1.2.
     - note
     - 0x01 is listed as used. The message check is stated as it is.
     - --

Release 1.5: scan order, hold margins and open pins
---------------------------------------------------

The plan of release 1.5 (specification, Scan order, Hold margins and Spare
cells) was read by a reviewer who had no part in it, together with the flow
changes that carry it out. The review ran while the first trial layouts
were built: trial A of run 34 and one more trial routed before its report,
and every trial from B on carries its fixes. The reviewer was
asked how the new chain order, the class margins or the keep-outs could
break shift mode, a reset, a hold path at the fast corner or a later ECO.
It read the flow scripts, the constraints, release 1.3's layout and sign-off
tables and a trial of the new flow through the clock tree, checked pin
access on the cells' LEF views and ran the check scripts. No layout flow or
sign-off run was part of the review.

.. list-table::
   :header-rows: 1
   :widths: 8 38 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV15-1
     - The keep-out over an open output took the pin's bounding box, which
       holds the tied inputs of the same cell (nand2 A, nand4 A to C and
       others), so the tie nets could not reach them. A trial route of the
       same plan stopped on 30 nand4 A pins without access.
     - major
     - Each Metal1 shape of the open pin is obstructed on its own, not the
       box.
     - release run: 0 router violations, and the spare check's 0 covered
       pins
   * - RV15-2
     - The unused tie of each revision pair sits alone on a net of its own,
       so the keep-out, which took only pins without a net, left all eight
       open, among them bit 1's tie-low that release 1.3 covered.
     - major
     - A pin alone on its net counts as open. The flow obstructs 578 open
       pins, the number that the spare check finds.
     - release run: route log and ``make checks-spares`` both at 578
   * - RV15-3
     - A metal-only ECO would route into the release's keep-outs over the
       pins that it uses, and leave a keep-out under its new Via1.
     - major
     - The patch step takes the keep-out off every pin that the change
       connects, and moves a revision pair's keep-out to the tie left open.
     - none yet: no metal-only ECO has run on release 1.5
   * - RV15-4
     - The functional ECO repaired hold to 0.1 ns at every endpoint, which
       would pad the release's scan and data inputs between their new
       margins and 0.1 ns, and the narrowly met ones.
     - major
     - The functional ECO repairs hold by class, with the release's margins,
       and pads only endpoints under them.
     - none yet: no functional ECO has run on release 1.5
   * - RV15-5
     - The margins took the largest gap of one layout, leaving 1 to 6 ps
       over the bar. Clock gate enables and the slow corner were described
       wrongly.
     - major
     - 10 ps are added for the sample, the population is the endpoints near
       hold, and the text gives the median and the slow corner as measured.
       The release's own sign-off repeats the measurement.
     - release run: ``make hold-gap`` and the worst hold slack by class
   * - RV15-6
     - A later class's hold cell can speed up a net that an earlier class
       shares, and the last pass catches only negative slack.
     - minor
     - The flow reports each class's worst slack after its repair.
     - release run: 8_eco log, every class at or over its margin
   * - RV15-7
     - Hold repair moved off global routes, so all of it after the tree
       runs on the routed design.
     - minor
     - Kept. The hold cells, the nets that the ECO stage touches and the
       router's violations are compared with release 1.3.
     - release run record
   * - RV15-8
     - The first branch-first order walked the whole block nearest first:
       246 mm of chain wire against 166 mm, hops up to 1.2 mm, and chain
       ends far from the scan ports.
     - minor
     - Each chain is a band of equal flop count, walked west to east, its
       branches nearest first and shortened by reversals, its end flop the
       one that reset clears nearest the east edge.
     - release run record: chain wire and hops
   * - RV15-9
     - The tied inputs of the spare cells have no access check, and a
       metal-only change must cut one from its tie net to use it.
     - minor
     - Not fixed. Listed as open in the README.
     - --
   * - RV15-10
     - The SRAM class holds every SRAM input, the tied-off ones too, which
       the false-path lists name without a path.
     - minor
     - Kept: the warnings name pins that no path reaches.
     - --
   * - RV15-11
     - The text gave one link for each chain's end while the bound counted
       two.
     - note
     - The bound is (B - 1) + C + 2, 237, in the text and in the check.
     - ``make check-scan-order``
   * - RV15-12
     - The GDS merge drops the keep-outs, as it must, with a warning for
       each.
     - note
     - Stated.
     - --

Release 1.6: the 140 MHz speed grade
------------------------------------

The plan of the 140 MHz grade (specification, Speed grades: the cause
record of run 36, the budgets, the SRAM clock advance, the constraints and
the two sign-off configurations) was read by a reviewer who had no part in
it, before the release layout. The reviewer read the specification's
sections, the cause record and its scripts, the advance in the flow, the
constraints, the sign-off configurations, the clock check and the
synthesis script, and recomputed the budgets from the kit's slow tables.
No layout flow or sign-off run was part of the review. The first two trial
layouts of run 37 were built before it, and every later trial carries its
fixes.

.. list-table::
   :header-rows: 1
   :widths: 8 38 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV16-1
     - The build signed off only the 120 MHz grade. The 140 MHz grade ran
       only its bench in CI, and the project's checks never read a 140 MHz
       sign-off.
     - major
     - ``make signoff`` and ``make release`` sign off both grades side by
       side, run the checks on the 140 MHz sign-off and the views' timing
       on both.
     - release run: SIGNOFF PASS for ``tsp`` and ``tsp_140``
   * - RV16-2
     - The 120 MHz power target of 29.5 mW was enforced nowhere, since the
       locked bar is 32 mW.
     - major
     - A goal of 29.5 mW in the 120 MHz configuration tightens the bar.
     - release run: the 120 MHz sign-off's goals
   * - RV16-3
     - No configuration held setup to +0.05 ns or hold to +0.03 ns.
     - minor
     - Goals on both grades' worst setup (140 MHz) and hold slack.
     - release run: both sign-offs' goals
   * - RV16-4
     - The read budget allowed 0.05 ns of wire to the capture flop where a
       buffer of 0.21 ns stood on release 1.5, and its derate loss was
       computed from a clock term without the common path's credit.
     - minor
     - The budget carries 0.15 ns for the buffer and wire and the loss
       measured with the credit (0.085 ns), and gives the need as 0.53 ns.
     - release run: setup at 140 MHz, and ``make grade-timing`` by class
   * - RV16-5
     - The cause script's clock column left out the common path's credit,
       so run 36's rows did not add up to their slack.
     - minor
     - The script reads the credit, and run 36's table is the corrected
       reading of the same report.
     - run 36; no self-test sums each row to its slack
   * - RV16-6
     - The advance was measured to the mean of the capture flops, where
       setup binds at the earliest.
     - minor
     - The flow aims at, and the clock check measures, the earliest
       capture flop.
     - ``make checks`` (clock check, SRAM lead)
   * - RV16-7
     - The flow measured the advance with the derate, did not stop off the
       plan, and left a leaf that did not move open to repair. A later clock
       slew repair could move the tap's driver.
     - minor
     - The flow measures without derate, stops outside 0.55 to 0.80 ns, and
       keeps every SRAM leaf. The signed-off layout is measured again.
     - ``make checks`` (clock check) on the release layout
   * - RV16-8
     - The tap's wire loads an earlier stage of the tree, which slows its
       other branches and its edge.
     - minor
     - Kept, since the stage keeps its fanout under 8.
     - ``make checks`` (register spread and clock slews), sign-off's clocks
   * - RV16-9
     - A period left in the environment could build synthesis and layout
       at 120 MHz, and a change of grade rebuilt nothing.
     - minor
     - The build takes the layout's grade unless make's command line names
       another, a period file makes synthesis and every stage depend on it,
       and each stage's report prints the period.
     - stage logs; sign-off's period goals
   * - RV16-10
     - The hand-off views and the view timing check took the exported
       period while comparing with the 120 MHz sign-off.
     - minor
     - The views give each grade's constraints by mode, and the view timing
       check runs against each grade's sign-off at its period.
     - ``make views-check``, ``make checks-view-timing`` at both grades
   * - RV16-11
     - The ECO configurations sign off at 120 MHz only, the ECO flows do
       not use the antenna rounds, and the ECO base kept release 1.5's DEF
       hash.
     - minor
     - The hash is release 1.6's once its release run has made it. The
       140 MHz sign-off of an ECO and its antenna rounds are left to the
       first change on release 1.6, and listed as open in the README.
     - --
   * - RV16-12
     - The SRAM input setup was quoted low, and the hold gain at the slow
       corner only.
     - note
     - The text gives 0.31 to 0.51 ns and about 0.3 ns of hold gain at
       the fast corner.
     - --
   * - RV16-13
     - No record of the trial layouts, and the clock gating section still
       gave run 16's SRAM clocking.
     - note
     - Run 37 records the trials, and the clock gating section points to
       the speed grades.
     - run 37
   * - RV16-14
     - The power estimate left out the flow's tighter setup target and the
       hold cells.
     - note
     - Stated, and measured on the release layout at both grades.
     - release run: power, hold cells and area by class
   * - RV16-15
     - A 120 MHz session timed at 7.143 ns would pass sign-off's period
       check.
     - note
     - Each grade's configuration requires its own period as the least.
     - both sign-offs' goals
   * - RV16-16
     - The cause script took spare registers for port paths, and the SRAM's
       minimum cycle time was not cited.
     - note
     - Port paths are told by their port points. The kit's view gives no
       minimum cycle time, only a pulse width of 0.4 ns, and the text says so.
     - run 36

Release 1.7: STATUS.QUEUE_STALL as a metal-only ECO
---------------------------------------------------

The definition of QUEUE_STALL (interface, When registers take effect) and
the ECO plan (specification, Release 1.7) were read by a reviewer who had no
part in them. The reviewer read the definition against the RTL, traced
every tapped net in release 1.6's netlist and compared its function on
random and exhaustive patterns, timed the development layout with its own
extraction, and ran a four-state gate-level simulation of it. The review
came after the metal stage's development runs of run 39 and before any
sign-off run of the change at the release bars, and every later run carries
its fixes. R17-1 is a finding on the clock record that came with the change.

.. list-table::
   :header-rows: 1
   :widths: 8 38 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17-1
     - Through release 1.5 the clock check counted the SRAM clock pins in the
       0.6 ns spread, as DR-11 said. Release 1.6 counts the registers
       alone, because the SRAMs lead by plan, and DR-11 was not corrected.
     - moderate
     - DR-11 corrected. The spread over every clock pin is given beside the
       registers' at each corner (specification, Clock spread), and its
       0.831 ns at the slow corner is stated as a departure.
     - clock check, release runs 38 and 40
   * - RV17-1
     - The patch held the RTL and the revision alone, and the bench failed
       the existing config and memory cases, whose queue stalls set bit 6
       before a STATUS read.
     - serious
     - The patch carries the model, the testbench and the cases.
     - ``make eco-bench``
   * - RV17-2
     - The interface said that two flops see the west inputs of the
       current cycle. The cause register and the sticky bit are two more.
     - moderate
     - Stated in the interface and the integration notes.
     - --
   * - RV17-3
     - The change loads ``_22571_``, ``_22354_`` and ``_06698_`` with 110 to
       130 um branches, which costs ``afe_ready`` and the STATUS read path
       about 0.5 and 1.3 ns of setup slack.
     - moderate
     - The slack of those endpoints is given beside release 1.6's.
     - run 40, sign-off at both grades
   * - RV17-4
     - The interface said that layouts with REVISION 0x18 or later have
       the bit, but the sources do not hold it, and the next base layout
       would lose it.
     - moderate
     - The bit is release 1.7's, and the patch must be folded into the
       sources before the next base layout.
     - --
   * - RV17-5
     - The first read after a stall returns 1 unless a write with bit 6 set
       was accepted after the stall, which the text left out.
     - note
     - Stated.
     - ``make eco-bench`` (queue_stall case)
   * - RV17-6
     - The reason that no stall follows a write in the next cycle named only
       that a write is not a request.
     - note
     - The reason now also names the write's own acceptance.
     - --
   * - RV17-7
     - The plan's reason for group 24 did not single it out: groups 10 and
       12 are nearer group 11.
     - note
     - The plan says why group 24 was taken and what the nearer groups
       would change.
     - --
   * - RV17-8
     - 33 net records differ between the two final DEFs: the 29 rerouted
       nets and the four unused tie outputs of the changed revision bits,
       which have no wire.
     - note
     - Sign-off counts 29 rerouted nets, as the plan does.
     - sign-off's goals
   * - RV17-9
     - Neither the equivalence proof nor the reset check covers a minimum
       reset with ``afe_valid`` high and unknown AFE data.
     - note
     - The review's four-state gate-level run of the development layout
       read STATUS as 0 with no unknown after such a reset. It is not a
       project check.
     - the review's simulation only
   * - RV17-10
     - The spare registers' D inputs now carry function, so the scan
       patterns of release 1.6 no longer hold.
     - note
     - The integration notes say that the patterns must be generated again.
       The chains' order and their SCD and SCE nets are unchanged.
     - scan shift check on the ECO netlist
   * - RV17-11
     - The metal stage's own DRC report holds about 200,000 violations.
     - note
     - They lie between held wiring and the session's blockages alone, the
       stage fails on any violation of a routed net, and the sign-off DRC
       of the final GDS is the judge.
     - sign-off ``routing`` and ``drc``
