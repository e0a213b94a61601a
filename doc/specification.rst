Pontoise-TSP specification
==========================

Pontoise-TSP is the receive signal processor of a 32-Rx by 56-Tx touch
controller for industrial and automotive displays. It takes sample beats from
the receive AFE on its west edge, demodulates every Rx channel against the Tx
drive, rebuilds each row from its channel differences and sends the finished
row to the touch processor on its east edge. It is one hard macro in IHP
SG13G2, level and top module ``tsp``, with one clock (``clk_core``) and four
512x64 single-port SRAMs. One layout serves two speed grades, 120 MHz and
140 MHz (Speed grades).

The ports, packets, registers and the outcome of every collision are given in
the interface description (``doc/interface.rst``). This document gives the
function, the arithmetic, the timing of a row, the clocking and the floorplan.

Data flow
---------

A row is one burst of N sample instants. N is the BURST_LENGTH register (64 to
1024). Each instant is four 96-bit beats of eight 12-bit two's-complement
samples, and beat b carries channels 8b to 8b+7 (channel 8b+j in bits
12j+11 to 12j). Every burst begins with a burst-start packet, which carries the
row index (0 to 55). Sample beats outside a burst are accepted, dropped and
counted.

.. list-table::
   :header-rows: 1
   :widths: 5 25 70

   * - Step
     - Unit
     - Function
   * - 1
     - link receiver (``tsp_link_rx``)
     - The beat register is the pin register and loads ``afe_data`` on the
       west handshake. ``afe_ready`` is a flop computed one cycle ahead from
       the step schedule, so an accepted sample beat enters the demodulator in
       the next cycle and never waits. Configuration packets (``afe_cfg``
       high) go to the configuration unit.
   * - 2
     - demodulator control (``tsp_demod_ctrl``)
     - Holds ``demod_advance``, the one registered step enable. A step is a
       sample beat accepted at the pins (one step at 8 lanes, two at 4 lanes),
       or one of the two priming steps after a burst-start packet, or one of
       the two flush steps after the burst's last beat.
   * - 3
     - drive NCO (``tsp_nco``)
     - 16-bit phase accumulator stepped once an instant. Its cos/sin pair is
       registered, broadcast and copied into a register inside each lane.
   * - 4
     - differencer (``tsp_differencer``)
     - Forms the 33 values of an instant from its 32 samples.
   * - 5
     - demodulator lanes (``tsp_demod_lane``)
     - LANES lanes and one edge lane multiply each value by cos and sin and
       accumulate I and Q in 29-bit accumulators held in flops.
   * - 6
     - burst close and snapshot (``tsp_snapshot``)
     - Takes the 66 accumulators, rounded, into a shift register that feeds
       the reintegration one value a cycle.
   * - 7
     - frame writer (``tsp_frame_writer``)
     - Writes the rounded raw I and Q of the row into the frame memories.
   * - 8, 9
     - reintegration (``tsp_reint``, ``tsp_phase_table``)
     - Pass 1 projects each value onto its phase and forms the running sum.
       Pass 2 spreads the closing error, subtracts the baseline, averages with
       the previous image and saturates.
   * - 10
     - memory scheduler (``tsp_mem_sched``)
     - Fixed row schedule for the four memories. Configuration accesses use
       only cycles outside a row's memory window.
   * - 11
     - configuration (``tsp_config``)
     - Registers, the request queue and readback.
   * - 12
     - east transmitter (``tsp_tx_east``)
     - Registered outputs. Row words have priority over readback words.

Arithmetic
----------

Every rounding in the block is add-half-then-shift with an arithmetic shift:
``rnd(x, n) = (x + 2**(n-1)) >> n`` for a signed x. No result below wraps,
because each width holds the largest magnitude that the inputs allow.

Differences
~~~~~~~~~~~

For the samples x0 to x31 of one instant, the 33 values are:

* v0 = x0 (12 bits, sign-extended to 13),
* vk = xk - x(k-1) for k = 1 to 31 (13 bits),
* v32 = x31 (12 bits, sign-extended to 13).

Value v goes to lane ``v mod LANES`` and bank entry ``v div LANES`` of that
lane, for v = 0 to 31. Value 32 goes to the edge lane. At LANES = 4 a beat is
processed in two steps, samples 0 to 3 first, and the differencer keeps the
last channel of the previous step.

Drive NCO
~~~~~~~~~

Instant i of a burst (i = 0 to N-1) uses the phase
``phase(i) = (NCO_START + i * NCO_STEP) mod 65536`` with NCO_START and
NCO_STEP as captured at the burst-start packet. Its table index is
``phase(i)[15:10]``. The table holds ``cos[j] = floor(31 cos(2 pi j / 64) + 0.5)``
and ``sin[j] = floor(31 sin(2 pi j / 64) + 0.5)`` for j = 0 to 63 (6-bit signed,
-31 to 31).

Demodulation
~~~~~~~~~~~~

Each value is multiplied by the instant's pair (13 x 6 bits, 19-bit products)
and summed over the burst:

* ``I[v] = sum over i of v(i) * cos(i)``, ``Q[v] = sum over i of v(i) * sin(i)``.

The accumulators are 29 bits wide. The largest magnitude is
1024 x 4095 x 31 = 129,991,680, below 2**27. The first instant of a burst
loads the accumulators instead of adding.

Snapshot and frame memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At burst close each accumulator is rounded to 16 bits:
``FI[v] = rnd(I[v], 13)`` and ``FQ[v] = rnd(Q[v], 13)``. The largest magnitude is
15,868, so no saturation is needed. The snapshot register holds bits 28 to 13
and the round bit 12 of each accumulator (17 bits), and the addition of the
round bit is done as each value leaves it.

The frame writer stores FI and FQ of row r in the frame I and frame Q memories
at word address ``9r + w`` (w = 0 to 8). Word w holds values 4w to 4w+3, value
4w+m in bits 16m+15 to 16m. Word 8 holds value 32 in bits 15 to 0 and zeros
above it.

Projection and running sum (pass 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each value v has a 10-bit phase code (register PHASE_CODE_v). The quarter-wave
table holds ``T[j] = floor(511 sin(pi j / 512) + 0.5)`` for j = 0 to 256
(T[256] = 511). For a code a, with quadrant ``q = a[9:8]`` and ``j = a[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - 0
     - 1
     - 2
     - 3
   * - ``trig(a)``
     - T[j]
     - T[256-j]
     - -T[j]
     - -T[256-j]

The coefficients are ``C[v] = trig((code_v + 256) mod 1024)`` (cosine) and
``S[v] = trig(code_v)`` (sine), 10-bit signed. Pass 1 then forms:

* the projection ``p[v] = rnd(FI[v] * C[v] + FQ[v] * S[v], 9)`` (18 bits),
* the running sum ``S_k = p[0] + ... + p[k]`` for k = 0 to 31 (24 bits),
* the closing error ``e = S_31 - p[32]`` (24 bits).

Spreading and output (pass 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing error is spread linearly over the row, which is the least-squares
fit for differences of equal noise. The division by 31 is a multiplication by
the rounded reciprocal ``R = floor(2**20 / 31 + 0.5) = 33825``:

* ``corr_k = rnd(k * e * R, 20)`` for k = 0 to 31,
* ``y_k = S_k - corr_k``.

Then, with ``B_k`` the baseline and ``M_k`` the previous image of channel k
(16-bit signed, from the baseline and image memories at word ``8r + k div 4``,
bits ``16(k mod 4)+15`` to ``16(k mod 4)``):

* ``d_k = y_k - B_k``,
* ``a_k = rnd(d_k + M_k, 1)`` when the row is averaged, else ``a_k = d_k``,
* ``out_k = min(max(a_k, -32768), 32767)``.

A row is averaged when CONTROL.AVERAGE is set and the row's image has been
written since the last reset (its image-valid flag, see Memories). Both are
taken at the row's snapshot. The result word w (w = 0 to 7) holds ``out_4w`` to
``out_4w+3``, channel 4w+m in bits 16m+15 to 16m. The same word is written back
to the image memory at ``8r + w``.

Bit 4 of the word's row tag (interface description, East link) is 1 when at
least one of ``a_4w`` to ``a_4w+3`` was clipped, that is, above 32767 or below
-32768, and 0 otherwise. A result of exactly 32767 or -32768 is not clipped.
The bit is sent with its word, in the same cycle, and is not written to the
image memory.

The image memory is read in pass 1, and ``M_k`` is added to ``S_k`` as the sum
is stored (only for an averaged row). Pass 2 then forms ``d_k + M_k`` as
``S_k + M_k - corr_k - B_k``, which is the same integer, and no image word has
to wait in flops for pass 2.

Burst framing
-------------

A burst-start packet with a row index of 0 to 55 opens a burst. It captures
BURST_LENGTH, NCO_START and NCO_STEP and issues two priming steps, which carry
the start phase and its cos/sin pair into the lane copies before the first
sample beat. The burst closes after its 4N-th sample beat. Two flush steps then
carry the last beat through the differences, products and accumulate stages,
and the snapshot is taken in the next cycle.

A burst-start packet that arrives while a burst is open abandons that burst.
Nothing of the abandoned burst reaches the east port or the memories, the new
burst starts from its first beat, and STATUS.BURST_ABANDONED is set. A
burst-start packet with a row index above 55 is rejected and sets
STATUS.ROW_REJECTED, and an open burst continues.

Demodulator pipeline
~~~~~~~~~~~~~~~~~~~~

The demodulator has three stages behind the beat register: differences,
products and accumulate. Every stage register and every accumulator moves
only on a step of ``demod_advance``, the accumulators only on the steps that
write them. A lane's accumulators form an addressed
bank of 32/LANES entries for each component. A one-hot write select in each
lane, a register of the product stage, names the entry that the step in the
accumulate stage writes. Reset sets it to entry 0. It is set to entry 0 again
by the first load step of a burst, which is a step whose differences-stage
tag marks the first instant while the lane's product-stage copy of the tag
does not, and every other step moves it to the next entry, cyclically. The adder
reads the selected entry through a multiplexer, and only that entry takes the
sum (or the load in the first instant). Each entry is therefore clocked on one
step in 32/LANES, and entry e holds value ``e * LANES + l`` of lane l at burst
close, whatever the number of steps before the burst. The edge lane has one
entry, written on the last step of an instant only. A tag travels with each
beat through the stages and marks the first instant (load) and the last step
of an instant (the edge lane adds only then). Priming and flush steps carry an
empty tag. The link's ready rules (interface description, West link) keep a
burst-start packet at least two cycles after a sample beat at LANES = 4, and
the cycle after a burst-start packet free of transfers at either size, so
the first priming step of a burst never carries a data tag and every burst's
first load step follows a step without the load mark.

``demod_advance`` is a flop, and the clock gates of the demodulator and
accumulators are driven by it. A clock gate is driven by ``demod_advance``
when its enable is one of:

* ``demod_advance`` itself, through buffers and pairs of inverters;
* the AND of ``demod_advance`` with the output of one register of the gate's
  own unit (a lane, the edge lane or the differencer), where that register
  sits behind a gate of the first kind and takes its next state only from
  registers behind such gates, so that it changes only on steps and follows
  the step tags. In this design these registers are the lanes' write selects
  and the edge lane's last-step tag.

No other term, registered or not, takes part in such an enable: not a second
register and not a port. The enable's logic has exactly these two inputs, it
is closed while ``demod_advance`` is low, and the register's output opens it
or closes it while ``demod_advance`` is high. The
accumulator entries' gates are of the second kind (the write select, and in
the edge lane the last-step tag); every other gate of the demodulator is of
the first. Every path that ``demod_advance`` or such a register starts
is timed in one cycle, and no multicycle or false path may cover a path into
or out of these registers and enables. The requirement's share counts the
flops behind gates of either kind. ``make checks`` also reports the share
behind gates of the first kind alone (24% of the demodulator's flops).

Size parameter
~~~~~~~~~~~~~~

LANES is 8 (one beat a step) or 4 (two steps a beat). The block is built at
LANES = 8. At LANES = 4 ``afe_ready`` is low in the cycle after each accepted
sample beat, so the AFE's FIFO is throttled to one beat every two cycles. The
AFE delivers one beat every four cycles on average.

.. list-table:: Throughput of a 256-instant burst
   :header-rows: 1

   * - LANES
     - Cycles from first to last beat, inclusive
     - Cycles x LANES
   * - 8
     - 1,024
     - 8,192
   * - 4
     - 2,047
     - 8,188

Row timing
----------

Cycle 0 is the cycle of the west handshake of a burst's last sample beat. The
row latency is counted from cycle 0 to the cycle in which ``tp_valid`` is high
with word 0. It is 45 cycles at LANES = 8 and 46 at LANES = 4, for every row,
whatever the traffic or configuration, because the schedule is a fixed count
with no arbitration inside it. The limit is 48. Words 1 to 7 follow on
consecutive cycles.

.. list-table:: Row schedule at LANES = 8 (LANES = 4 adds one cycle from the snapshot on)
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - 0
     - the beat register loads the last beat
   * - 1 to 3
     - differences, products, accumulate (the two flush steps are cycles 2 and 3)
   * - 4
     - snapshot load
   * - 5 to 37
     - pass 1: value v leaves the snapshot at 5 + v, frame words written as
       each group of four values is complete
   * - 38 to 39
     - S_31, then p[32] and e
   * - 40
     - e x R formed, baseline word 0 read issued
   * - 41 to 43
     - pass 2 for word 0: correction, baseline captured, average, saturate
   * - 44
     - word 0 in the east output register
   * - 45 to 52
     - words 0 to 7 on the east port, image words written back

``afe_ready`` is low in cycles 1 to 4 (1 to 5 at LANES = 4), so every packet
accepted after a burst's last beat is processed after that row's snapshot.
The shortest burst (64 instants, 256 beats) takes 260 cycles with its priming
and flush steps, so one reintegration engine serves every row and a row's
memory window never overlaps the next row's.

Memories
--------

All four memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the wrapper
``tsp_sram_512x64``, which ties the BIST pins off, ties A_DLY to 1 and holds
A_MEN low while ``scan_en`` or ``test_mode`` is high, so scan never writes a
memory.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Address
     - Row use
   * - ``u_mem_frame_i``
     - FI of each row, 4 values a word
     - 9r + w (504 words)
     - 9 writes in pass 1
   * - ``u_mem_frame_q``
     - FQ of each row
     - 9r + w
     - 9 writes in pass 1
   * - ``u_mem_baseline``
     - baselines, 16-bit signed, 4 channels a word
     - 8r + w (448 words)
     - 8 reads from cycle 40
   * - ``u_mem_image``
     - previous result of each row
     - 8r + w
     - 8 reads in pass 1, 8 writes in pass 2

A read is registered by flops at the memory's output pins in the cycle after
it is issued. The memory window of a row runs from its snapshot to its last
image write. Configuration accesses are performed only outside it.

The memories are not cleared by reset, and a reset keeps every word. Their
enable, write and read pins come from flops that the reset request clears at
a clock edge (Clocks, reset and modes), so an access issued before the edge
at which the reset takes effect is completed and none is issued after it.
Each row has an image-valid flag,
cleared by reset and set when the row's last image word is written back. A row
is averaged only when its flag is set, so a row is never averaged with an image
that was not written since reset, whatever the order of the rows after reset.
Baselines must be written by configuration before rows are valid.

To leave test mode, assert ``rst_core_n`` while ``test_mode`` is still high,
with ``clk_core`` stopped, and hold it while ``scan_en`` and ``test_mode``
fall. Every memory then keeps its words. After any other exit, a ``clk_core``
edge before the reset takes effect can change any memory word and put
undefined words on the east port, and the baselines must then be written
again.

Clocks, reset and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock
     - ``clk_core`` on its port; in mode ``func`` 8.333 ns at the 120 MHz grade and 7.143 ns at
       the 140 MHz grade (Speed grades), 40 ns in mode ``shift`` at both
   * - Uncertainty
     - setup 0.25 ns, hold 0.05 ns, every mode
   * - Derate
     - 5% early and late on cells and nets
   * - Clock transition
     - at most 0.18 ns on every pin of the clock network (``set_max_transition -clock_path``)
   * - Corners
     - slow_1p08V_125C (setup and hold), typ_1p20V_25C, fast_1p32V_m40C (hold)
   * - Mode ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - Mode ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, reset synchronizer bypassed, every clock gate open

The clock transition limit is set for the slow corner, where transitions are
longest. Sign-off allows at most 150 ps at clock pins at the typical corner.
The kit's clock buffers and clock gate have output transitions at the slow
corner between 1.20 and 1.65 times those at the typical corner over their
whole tables, so a slow-corner limit of 150 ps x 1.20 = 180 ps keeps every
clock pin within the typical bar, whatever the buffer's load. The limit
binds every pin of the clock network (buffer and gate inputs and outputs, and
the clock pins of flops and SRAMs), not only the sinks, so that no long trunk
wire slows the edges ahead of the leaves. ``make checks`` reads the transition
at each of these pins on the final layout in both modes and at all three
corners, and fails where one is over.

In function mode ``clk_core`` may stop at either level between any two edges,
and the block keeps its state until the next edge.

``rst_core_n`` is active low and asynchronous to ``clk_core``. In function
mode it acts only at rising edges of ``clk_core``, as it falls and as it
rises, so that no flop, memory pin or output changes between edges. The
reset synchronizer ``tsp_reset_sync`` takes it in two stages. The second
stage is the reset request, which the flops that drive ``afe_ready``, the
east outputs and the memories' enable, write and read pins take as a
synchronous clear. A third flop follows the request and drives the
asynchronous clear of every control flop, so that the clear reaches the
flops just after an edge, on a path whose recovery and removal are timed.

.. list-table:: Reset timing in function mode, counted in rising edges of ``clk_core``
   :header-rows: 1

   * - Event
     - After ``rst_core_n`` falls
     - After ``rst_core_n`` rises
   * - first stage takes the new level
     - edge 1
     - edge 1
   * - reset request changes
     - edge 2
     - edge 2
   * - ``afe_ready``, east outputs and memory pins go low, the clear is asserted
     - edge 3
     - --
   * - the clear is released
     - --
     - edge 3
   * - ``afe_ready`` can rise
     - --
     - edge 4

A level change that arrives within the first stage's setup time before an
edge may be taken one edge later. Until edge 3 after the fall the block works
as before: a transfer accepted up to that edge is dropped with the rest of
the pipeline, an east word launched before it is sent as usual, and a memory
access issued before it is completed. ``rst_core_n`` must be held low for at
least 2 cycles of ``clk_core``, so that at least one edge takes it low
cleanly. The request and the clear then each last as many cycles as the
first stage saw the reset, so every reset that an edge takes is a whole one.
A reset asserted while ``clk_core`` is stopped takes effect at the third edge
after the clock starts again. A reset clears the burst state, the request
and readback queues, every register (to its reset value) and every
image-valid flag. A row whose output has not finished is lost, and words
already sent stay sent. A reset in a row's memory window leaves each frame
and image word of that row with its old value or the row's new one.
``afe_ready`` is low from the edge at which the
reset takes effect until the logic has left reset, so no transfer is
accepted while the logic behind the port is in reset.

In mode ``shift`` (``test_mode`` high) the synchronizer is bypassed and
``rst_core_n`` clears the control flops at once. It then also clears the
synchronizer's three flops, so that a reset held while ``test_mode`` falls
stays in force and is released through the synchronizer.

Scan is full. Every flop is a scan flop, in 8 chains of 885 or 886 flops,
``scan_in`` on the west edge and ``scan_out`` on the east edge. All flops use
the rising edge of one clock, so chains need no lockup latches. No chain ends
on the reset synchronizer's first stage, and each chain ends on a flop that
reset clears, so that ``scan_out`` is known after reset in function mode.

Scan order
~~~~~~~~~~

A hop from one flop's Q to the next flop's SCD has almost no delay, so its
hold slack is the two flops' clock skew plus the clock-to-output delay. Two
branches of the gated tree can differ by a large part of the tree's skew
bound, and a hop between them then needs hold cells. The chains are
therefore stitched by clock branch first. A branch is the clock gate that
clocks a flop, or the ungated clock for the flops behind no gate (the
spare registers among them). The stitcher takes the flops after the first
global placement and groups them by branch. It sorts the branches by their
centres from north to south and cuts them into 8 bands of equal flop count,
one a chain, so that a branch is split between two chains at most where a
band ends. Each chain walks its branches from west to east, as its ports
lie, and each branch's flops nearest first, with stretches of that path
reversed where the reversal saves wire. A flop that reset clears ends each
chain, the one nearest the east edge at the middle of its band, taken out
of the bands before they are cut again. The reset synchronizer's later
stages ride behind its first stage, and the chain that holds them is cut
shorter by as many flops.

With B branches and C chains, the chains hold at most B + C - 1 runs of one
branch, since each band's end splits at most one branch, so the walks change
branch at most B - 1 times. A flop taken out for a chain's end joins no new
branches where it leaves, and adds at most one link between branches where
it ends its chain. The synchronizer's stages add at most two, so at most
(B - 1) + C + 2 links join two branches. The design has 228 branches (227
gates and the ungated clock), so the bound is 237 of about 7,075 links.
``make check-scan-order`` follows every chain from ``scan_in[k]`` to
``scan_out[k]`` and fails when the chains are not 8, their lengths differ by
more than one flop, a flop is on no chain, or the links between branches
exceed the bound. It also reports the links between the tree's leaf
buffers, which the tree builder decides, for information.

Hold margins
~~~~~~~~~~~~

Sign-off requires hold slack of at least +0.03 ns at the fast and slow
corners in both modes. The flow repairs hold on its own extraction, which
differs from sign-off's, so each endpoint class gets a margin that covers
the largest difference seen in that class:

.. list-table:: Hold repair margins (fast corner)
   :header-rows: 1

   * - Class
     - Endpoints near hold
     - Median gap
     - Largest gap near hold
     - Margin
   * - SRAM inputs
     - 280 of 304
     - 0.031 ns
     - 0.064 ns
     - 0.11 ns
   * - Register data inputs (D, clock gate enables, resets)
     - 2,806 of 7,180
     - 0.009 ns
     - 0.059 ns
     - 0.10 ns
   * - Scan inputs (SCD)
     - 6,780 of 7,074
     - 0.003 ns
     - 0.058 ns
     - 0.10 ns
   * - Paths from input ports
     - 83 of 106
     - 0.029 ns
     - 0.046 ns
     - 0.09 ns
   * - Paths to output ports
     - 76 of 87
     - -0.055 ns
     - -0.042 ns
     - 0.09 ns

The gap is the flow's hold slack on its routed extraction minus sign-off's,
per endpoint, measured on release 1.3's layout (run 33, ``make hold-gap``).
An endpoint is near hold when the flow gives it under 0.3 ns. The margin is
the bar of 0.03 ns, plus the largest gap near hold, plus 10 ps for a sample
of one layout, rounded up to 10 ps. The output ports, where the flow is the
more pessimistic, take the input ports' margin.

The gap grows with the delay of the path. Over all endpoints the largest
gap at the registers is 0.073 ns, and every register endpoint with a gap
over 0.06 ns has more than 0.6 ns of hold slack, which no margin reaches. At the slow corner every gap is under 0.06 ns and every
endpoint has more than 0.38 ns, so the fast corner binds. The removal
checks on the resets were not part of the sample, and at 0.48 ns of slack
they are far from any margin.

The SRAM inputs differ most, because their hold requirement depends on the
edges. At the fast corner the model's hold figures run from 0.08 to 0.64 ns
over its tables, and rise by about 0.8 ps for each ps of clock-pin
transition on ``A_ADDR`` and fall by about as much for each ps of data
transition on ``A_DIN``. An error in the extracted slews moves the
requirement with it, and the median gap at the SRAM inputs is 0.031 ns,
against 0.003 to 0.009 ns at the registers.

The flow repairs each class to its own margin with the other classes out of
the repair's sight, and pads only the endpoints under the margin. It does
so after the clock tree on estimated wires and after routing on its
extraction, and not on global routes. A last pass at a margin of zero
catches any endpoint that a later class's repair left short, and the log
gives each class's worst slack after the repair.

The gap was measured on release 1.5's layout (run 35) and again on release
1.6's (run 38, and trial D of run 37, which is the same layout), a third
sample, with the SRAMs clocked ahead by the planned advance:

.. list-table:: Largest gap near hold at the fast corner, by layout
   :header-rows: 1

   * - Class
     - Release 1.3 (run 33)
     - Release 1.5 (run 35)
     - Release 1.6 (run 38)
     - Margin
   * - SRAM inputs
     - 0.064 ns
     - 0.032 ns
     - 0.038 ns
     - 0.11 ns
   * - Register data inputs
     - 0.059 ns
     - 0.044 ns
     - 0.035 ns
     - 0.10 ns
   * - Scan inputs
     - 0.058 ns
     - 0.046 ns
     - 0.052 ns
     - 0.10 ns
   * - Paths from input ports
     - 0.046 ns
     - 0.055 ns
     - 0.036 ns
     - 0.09 ns
   * - Paths to output ports
     - -0.042 ns
     - -0.036 ns
     - -0.032 ns
     - 0.09 ns

Every margin still covers the bar of 0.03 ns plus the largest gap of every
sample, by at least 0.005 ns (input ports, release 1.5) and by at least
0.018 ns on release 1.6 (scan inputs), so the margins stay. The SRAM
inputs' gap fell, since their early clock leaves 299 of 304 near hold with
more room than before. At the slow corner no register endpoint is near
hold, and the largest gap of any class near hold is 0.009 ns.

Clock gating
~~~~~~~~~~~~

The demodulator and accumulator registers (differences, cos/sin lane copies,
products, the lanes' tag copies and write selects, the control's step tags,
accumulators) sit behind ``tsp_clock_gate`` instances
(an ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable) driven by
``demod_advance`` as the Demodulator pipeline section defines it: the
accumulator entries' gates through an AND with the lane's write select or the
edge lane's last-step tag, every other one through buffers only. The
requirement is 85% of those flops, and the design gates all of them. The
other registers are gated by their own load enables.

The clock tree is built by the router's tree builder, with clusters of at
most 8 sinks (the kit's fanout limit), a skew bound of 0.25 ns and the
transition limit of 0.18 ns. Every clock gate stands at the centre of the
flops that it clocks, and each gated net gets a subtree of its own with the
gate as its root. The tree's root stands at the centre of the registers. An
``sg13g2_buf_16`` at the west pin drives the trunk, so that the chip sees a
single buffer input, and the trunk runs along the middle of the band at the
pin's height with a repeater about every 350 um to the root. The registers
behind one gate are not placed together, because each accumulator bit is
placed beside its own adder, multiplexer and snapshot slot. The flops of a
gate therefore spread over about 200 um on average, and that spread, not the
gate's place, sets the length of its gated net. Placement regions for the
lanes and their snapshot slots would shorten the gated nets by a third but
double the wire length and miss setup at placement, so the lanes stay
unfenced.

.. list-table:: Clock tree and gates of the layout of run 16, on extracted wires, without derate
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Clock buffers (trunk included), clock gates
     - 1,490 and 227
     - 1,490 and 227
   * - Buffer levels from the port, registers and SRAMs
     - 9 to 11, and 9
     - 9 to 11, and 9
   * - Trunk
     - pin buffer and 2 repeaters at y = 554 um, root at 990, 599 um
     -
   * - Insertion delay at registers, mean (min to max)
     - 1.699 ns (1.554 to 1.774)
     - 0.754 ns (0.677 to 0.802)
   * - Insertion delay at SRAM clock pins, mean (min to max)
     - 1.391 ns (1.371 to 1.411)
     - 0.636 ns (0.635 to 0.638)
   * - Spread over registers and SRAMs
     - 0.404 ns
     - 0.167 ns
   * - Worst clock transition, every pin of the network
     - 0.163 ns
     - 0.107 ns
   * - ``demod_advance`` gates, flops behind them
     - 91 and 2,557
     -
   * - Gate to flop, worst and mean (Manhattan)
     - 614 um and 167 um
     -
   * - Accumulator entry gates (66, 1,914 flops), worst and mean
     - 614 um and 199 um
     -
   * - Every gate (227, 6,886 flops), worst and mean
     - 964 um and 206 um
     -
   * - Gate to its flops' centre, median and mean
     - 9 um and 14 um
     -

In the layout of run 16 the SRAMs were clocked about 0.31 ns before the
registers' mean at the slow corner. From release 1.6 on, they lead their
read-capture flops by a planned advance (Speed grades).

Floorplan
---------

The die is 2,192.16 x 1,107.54 um and the core 2,172.00 x 1,084.86 um (4,525
sites by 287 rows), 10.08 um in from the east and west edges and 11.34 um
from the north and south edges. These numbers are fixed in the flow's
settings, so that a later synthesis or ECO does not move the abstract under
the chip's floorplan. The floorplan check reports the utilization that
results, which is (standard cells + macros) over the core area, scan flops
counted, at the floorplan.

* The SRAMs (784.48 x 191.34 um each) stand in two rows along the north and
  south edges, flush with the core edge and ending near the east edge. The
  north row holds ``u_mem_frame_i`` (west) and ``u_mem_baseline`` (east) in
  R0, the south row ``u_mem_frame_q`` and ``u_mem_image`` in MX, so that all
  pin edges face the middle band. Each has a halo of about 15 um.
* A row about 20 um deep along each SRAM pin edge is kept for the read-capture
  flops, write drivers and hold delay.
* The middle band carries the datapath from west to east, placed without
  fences: the link receiver, differencer, lanes and snapshot in the west
  half, the NCO, demodulator control, frame writer and configuration in the
  middle, the reintegration and memory scheduler east of them, and the east
  transmitter at the east edge.
* The west data pins are grouped by sample from north to south, 12 pins in
  each of eight of the band's nine equal strips (sample 4 split around the
  clock), and the clock enters in the middle of the west edge.
* Power: Metal1 followpins, Metal5 horizontal straps (dense over the SRAMs,
  crossing their Metal4 supply pins), TopMetal1 vertical straps over the whole
  core as the block's supply pins. Signals use Metal1 to Metal5. TopMetal2
  stays empty for the chip.

The lanes are not placed as strips. A lane's widest connection is to its
snapshot slots (29 bits from each accumulator), while the pins reach only the
beat register, and the cos/sin pair is broadcast to every lane wherever it
stands. The placer therefore mixes each lane with its snapshot slots in two
to four clusters in the west half, and 80% of a lane's cells spread over 99
to 272 um of the core's height. Setup closed with its least slack in the
reintegration, far from the lanes, and global routing had no overflow, so
the lanes are left unfenced. The picture shows the placed cells colored by unit.

.. image:: ../runs/tsp_units.png
   :alt: Placed cells of tsp colored by unit, lanes and snapshot mixed in the west half, reintegration in the east half

.. list-table:: Lanes in the layout of run 16
   :header-rows: 1

   * - Lane
     - Centroid (um)
     - Height holding 80% of its cells (um)
     - Share of its area in its sample's strip
   * - 0
     - 504, 768
     - 272
     - 32%
   * - 1
     - 641, 774
     - 208
     - 38%
   * - 2
     - 409, 735
     - 234
     - 17%
   * - 3
     - 506, 585
     - 148
     - 43%
   * - 4
     - 508, 356
     - 136
     - 0%
   * - 5
     - 477, 223
     - 170
     - 0%
   * - 6
     - 363, 269
     - 140
     - 7%
   * - 7
     - 499, 467
     - 99
     - 0%

Sizes
~~~~~

.. list-table:: Estimate at LANES = 8, before the first synthesis
   :header-rows: 1

   * - Part
     - Flops
     - Other cells
   * - demodulator (differences, cos/sin copies, products, 66 x 29 accumulators)
     - 2,350
     - 9,500
   * - snapshot (66 x 17)
     - 1,120
     - 1,200
   * - reintegration (running sums with the previous image 32 x 25, pipeline)
     - 1,450
     - 5,500
   * - memory read capture (4 x 64)
     - 260
     - 300
   * - link, configuration, NCO, scheduler, east
     - 1,300
     - 3,500
   * - hold delay on SRAM inputs (about 300 pins)
     -
     - 500
   * - total
     - about 6,500
     - about 20,500

The first synthesis at LANES = 8 gave 28,475 cells, 7,019 of them
registers, and 1,148,275 um2 with the SRAMs (run 1 of the runs table). That is
below the planned 31,000 cells, so LANES stays 8.

The kit has no full-adder cell, so arithmetic costs more cells than on other
kits. With scan, a flop takes about 64 um2 and other cells about 11 um2, so
standard cells take about 650,000 um2 and the four SRAMs 600,410 um2. At 53%
the core is about 2.36 mm2 (about 2,170 x 1,085 um). The middle band is then
1,085 - 2 x (191.34 + 15) = 672 um tall.

The outline was derived once, at RTL freeze, from the synthesized netlist
with its flops counted as scan flops, at 53% utilization and an aspect of
2:1. Its 649,869 um2 of cells and 600,410 um2 of SRAMs give a core of
2,359,000 um2, which was snapped to 4,525 sites of 0.48 um and 287 rows of
3.78 um. The die area is then 2,427,905 um2, within the bound of
2,430,000 um2 on the outline.

Speed grades
------------

The block is built once and signed off at two speed grades. The 120 MHz
grade is the original product's. The 140 MHz grade serves panels that are
scanned at a higher report rate: the AFE converts at 8.75 MS/s, and
``clk_core`` runs at sixteen times that rate, 140 MHz, a period of 1 /
(16 x 8.75 MHz) = 7.143 ns. Every count in cycles is the same at both
grades: one beat a cycle at LANES = 8, 1,024 cycles per 256-instant burst,
and the row latency of Row timing.

.. list-table::
   :header-rows: 1

   * - Item
     - 120 MHz grade
     - 140 MHz grade
   * - Function period
     - 8.333 ns
     - 7.143 ns
   * - Shift period
     - 40 ns
     - 40 ns
   * - Uncertainty, derates, corners
     - as in Clocks, reset and modes
     - the same
   * - Port budgets (outside the block)
     - west inputs 3.3 ns, ``afe_ready`` 3.75 ns, east outputs 4.2 ns
     - the same, since the AFE's and the touch processor's delays do not
       scale with the clock
   * - Setup at the slow corner, both modes
     - at least 0
     - at least +0.05 ns
   * - Hold at the fast and slow corners, both modes
     - at least +0.03 ns
     - at least +0.03 ns
   * - Power on the workload
     - at most 29.5 mW
     - at most 37 mW
   * - Sign-off configuration
     - ``signoff/tsp.toml``
     - ``signoff/tsp_140.toml``

Each mode has one constraint file. The function mode's reads its period from
``TSP_PERIOD`` (``constraints/tsp_grade.sdc``), which each grade's sign-off
configuration passes to the mode, and which the build sets to 7.143 ns for
synthesis and layout: the layout is built for the 140 MHz grade and signed
off at both, on the same final DEF, GDS and netlist. A session without
``TSP_PERIOD``, or with a period that is no grade's, stops. The 140 MHz
grade's bench and power workload run at 7.143 ns (``design_140.json``, which
``scripts/design_grade.py`` writes from ``design.json``).

The flow repairs setup against an uncertainty of 0.35 ns, 0.10 ns above
sign-off's, so that the gap between its extraction and sign-off's does not
reach the target of +0.05 ns. On the first 140 MHz trial layout that gap
was 0.03 ns on the SRAM reads (run 37).

Endpoint classes
~~~~~~~~~~~~~~~~

Late paths are read by the class of their endpoint, in this order, the first
that applies (``make grade-timing``):

#. reset recovery: recovery checks on the flops' asynchronous pins, and the
   bound on ``rst_core_n``;
#. west and east port paths: paths from an input port or to an output port;
#. SRAM read capture: paths that start at an SRAM;
#. SRAM inputs: paths that end at an SRAM pin;
#. the advance enable and the cos/sin broadcast: paths from
   ``demod_advance`` or from the NCO's cos/sin registers;
#. the demodulator lanes and snapshot: paths into the differencer, the
   lanes, the edge lane and the snapshot (products, accumulators and their
   copies);
#. the reintegration: paths into ``u_reint`` (projection, running sum,
   closing-error spread, baseline, average and saturation);
#. control and configuration: paths into the rest.

Release 1.5's layout, timed at 7.143 ns, misses in three classes (run 36):
the SRAM read captures by up to 0.290 ns, the lanes' accumulators by up to
0.203 ns and the reintegration by up to 0.240 ns. The SRAM reads miss
because the SRAM's own clock to output takes nearly the whole period; the
two others are 29 and 33 logic cells deep, adders that synthesis built for
8.333 ns.

SRAM read budget
~~~~~~~~~~~~~~~~

From the SRAM's slow table (``RM_IHPSG13_1P_512x64_c2_bm_bist``,
slow_1p08V_125C), ``A_CLK`` to ``A_DOUT`` takes 6.452 ns rising at a clock
transition of 0.083 ns and a load of 3.6 fF (the capture flop and a short
wire), and 6.331 ns falling. The kit's view gives the SRAM no minimum cycle
time, only a clock pulse width of 0.4 ns, so the read path alone bounds the
period. It needs:

.. list-table:: SRAM read path at the slow corner
   :header-rows: 1

   * - Term
     - ns
   * - Clock to output, 6.452 ns with the 5% late derate
     - 6.774
   * - Buffer and wire to the capture flop (0.112 ns on the layout of run 37, 0.210 ns on release 1.5)
     - 0.150
   * - Capture flop's setup (``sg13g2_sdfrbpq_1``, 0.315 to 0.351 ns seen)
     - 0.350
   * - Setup uncertainty
     - 0.250
   * - Total
     - 7.524
   * - Period at 140 MHz
     - 7.143
   * - Clock term needed (capture clock later than the SRAM's), at zero slack
     - 0.381
   * - The same for the target of +0.05 ns
     - 0.431

The clock term is read with the derates: the SRAM's clock path late (x1.05)
and the capture flop's early (x0.95), with the credit for the common part
of the two paths. On the layout of run 37 the worst read path's SRAM led
its capture flop by 0.649 ns without derate and by 0.564 ns in the clock
term, a loss of 0.085 ns. With 0.10 ns for that loss, the advance that the
budget needs is 0.431 + 0.10 = 0.53 ns without derate.

The advance is measured without derate at the slow corner, from each
SRAM's ``A_CLK`` to the earliest of its 64 read-capture flops
``u_mem_X.read_data[*]``, where setup binds. The plan aims at 0.65 ns
(``SRAM_CLOCK_ADVANCE``) and holds each SRAM between 0.55 and 0.80 ns. The
lower bound is the need with 0.02 ns to spare, over budget terms that are
themselves above what the layouts show (a buffer of 0.112 ns and a setup of
0.315 ns on run 37's worst read path, against 0.150 and 0.350 ns). The flow
taps whole tree stages, so an SRAM lands up to about 0.07 ns from the aim. The flow stops at the tree if an SRAM's advance falls
outside the bounds on its placement estimate, and ``make checks`` (the clock
check) holds each SRAM to them on the signed-off layout, in both modes.

With the SRAM's clock early, its input checks move earlier by the advance,
and by about 0.15 ns more with the derates (SRAM early, launch late). The
SRAM's input setup at the slow corner is 0.31 to 0.51 ns over the
transitions of the layout (address, data and enables). The launching
flop's clock to output, logic and wire into an SRAM input then have about
7.143 - 0.83 - 0.25 - 0.51 = 5.55 ns at 140 MHz, where the worst such path
of release 1.5 takes 1.13 ns. Hold at the SRAM inputs gains the advance at
the slow corner, and about 0.3 ns at the fast corner, where the tree is
faster.

The advance is built after the clock tree. The tree gives the SRAM clock
pins leaf buffers of their own (one for the two frame memories, one for
the baseline and image memories). Each such leaf buffer is moved up its
clock path: its input leaves its parent's net for the net of an earlier
stage, the one whose arrival brings its SRAMs nearest to the aim, among
nets that drive fewer than 8 pins, and a parent left without loads is
removed. The leaf buffers are kept out of later repairs. The flow stops if
an SRAM shares its leaf with a register. The earlier stage's net then
drives a longer wire, which the clock check's spread and transition
figures and sign-off's clock checks cover.

Clock spread
~~~~~~~~~~~~

The SRAMs lead by plan, so the clock spread is the registers' alone: at
most 0.6 ns over every register clock pin, at each corner and in both modes
(``make checks``). The SRAMs are held to their planned advance instead.
Through release 1.5 the check counted the SRAM clock pins in the spread as
well. The check still reports the spread over every clock pin, SRAMs
included, beside the registers':

.. list-table:: Clock spread over every clock pin and over the registers (own clock check, func and shift alike)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Release 1.5, every pin
     - Release 1.5, registers
     - Release 1.6, every pin
     - Release 1.6, registers
   * - slow
     - 0.336 ns
     - 0.225 ns
     - 0.831 ns
     - 0.195 ns
   * - typical
     - 0.192 ns
     - 0.118 ns
     - 0.529 ns
     - 0.130 ns
   * - fast
     - 0.125 ns
     - 0.089 ns
     - 0.359 ns
     - 0.093 ns

At the slow corner the spread over every clock pin of release 1.6 is
0.831 ns, over the 0.6 ns skew target, because the SRAMs lead their
read-capture flops by 0.63 to 0.72 ns. This is a departure from the skew
target at the 120 MHz grade too, where the read path would not need the
lead, since both grades share one layout. The 140 MHz read path needs it
(SRAM read budget). Release 1.5 (commit ``d9cf9ae``) is the layout whose
spread over every clock pin is within 0.6 ns. Release 1.5's figures come
from its release run's arrivals (run 35), read again by the clock check,
and release 1.6's from run 38.

Port budgets at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The port delays stay in ns, so the time left inside the block shrinks by the
whole change of period, 1.190 ns. Budgets count from the mean clock arrival
at the registers (Clocks, reset and modes), before the uncertainty and the
capture flop's setup.

.. list-table::
   :header-rows: 1

   * - Port path
     - Outside
     - Inside at 120 MHz
     - Inside at 140 MHz
   * - West inputs (``afe_valid``, ``afe_cfg``, ``afe_data``) and ``scan_in`` in function
     - 3.3 ns
     - 5.033 ns
     - 3.843 ns
   * - ``afe_ready``
     - 3.75 ns
     - 4.583 ns
     - 3.393 ns
   * - East outputs (``tp_*``) and ``scan_out`` in function
     - 4.2 ns
     - 4.133 ns
     - 2.943 ns

On release 1.5's layout at 7.143 ns the port class kept +1.005 ns (run 36),
so the port paths need no change.

Power at 140 MHz
~~~~~~~~~~~~~~~~

Release 1.5 takes 28.617 mW on the workload at 120 MHz (run 35): 0.011 mW of
leakage, and 28.606 mW of internal, switching and SRAM power, which scale
with the clock for the same work per cycle. At 140 MHz that is 28.606 x 140
/ 120 + 0.011 = 33.38 mW, under the grade's 37 mW, before what synthesis
and repair at the faster target add (about 1% more cells on the first
140 MHz synthesis), and before the hold cells and repairs that the
tighter setup target of the flow adds. The workload runs the same cycles in
6/7 of the time, so its energy stays about 2.96 uJ.

Late changes
------------

A release is a signed-off layout. A change after it comes in one of two
ways. A functional ECO adds or rewires cells on the routed database and
changes every mask. A metal-only ECO uses the cells that the layout already
holds, the spare cells and the revision field's tie cells, and changes only
metal and via layers, so that wafers held after the base layers can still
take it. Release 1.3 is the first base layout that allows the second kind.

Functional ECO
~~~~~~~~~~~~~~

The ECO starts from the latest release's routed database, rebuilt from that
release's commit. Its final DEF must have the release's SHA-256, or the build
stops before the change. The change itself is a patch to the sources, which
the build applies to a copy.

The patch is found by comparing netlists. The changed RTL is synthesized
with the release's synthesis script, and the planner compares every register
input, clock-gate enable, memory input and output of that netlist with the
released layout's netlist on random patterns. The change must give exactly
the points that the change names. The planner copies their logic cones from
the new netlist and reuses every released net with the same function. It
then replaces each new cell and the one new cell that it alone feeds by a
single kit cell of the same function where one exists, and lists the
released cells that drive nothing afterwards. Equivalence of the patched
layout with the new netlist is then proved at sign-off.

New cells are placed with every start cell locked. A new register takes the
clock of the registers whose data it joins and is inserted in the nearest
scan chain. Timing and clock slew are then repaired only where the patch
broke them, and only the changed nets are routed again.

Release 1.2 added the clip flag of the row tag this way, on release 1.1,
which had no spare cells: six gates, the register and a clock leaf buffer,
with 25 nets routed again. Release 1.3 folds that change into the sources.

Revision field
~~~~~~~~~~~~~~

ID.REVISION (bits [7:0] of the ID register, see the interface) is drawn in
tie cells. Each bit has a tie-high and a tie-low cell side by side, and the
bit's net is wired to one of them. The other cell's output stays open.
Release 1.3 reads 0x13, and every later signed-off layout takes the next
unused value, a functional or metal-only ECO included (interface, Registers).
Release 1.5, the base layout of the sources after release 1.4, reads
0x16, and release 1.6, their base layout for both speed grades, reads 0x17,
so an ECO of release 1.6 takes 0x18. A new value moves the net
of each bit that changes from one cell to the other, which is a change of
Metal1 to Metal3 and their vias near the pair, and of no other layer or
cell.

The value is written in two places: REVISION in the RTL package, which the
layout draws, and the model's revision file (``model/revision.hex``), which
the model and the testbench read. A revision step changes these two and
nothing in the testbench or its cases. ``make revision-check`` requires them
to agree and the sources to take the reserved value. The ECO flow requires
its patched copy to take the next value above every used and reserved one,
with the two places agreeing and the testbench and its cases unchanged, and
stops on a patch that fails. ``make revision-selftest`` shows the check
refusing its bad inputs.

The 16 cells are named ``u_config.u_revision.g_bit[b].u_high`` and
``u_low``. Synthesis keeps them (keep attribute). After global placement the
layout places each pair beside the gate that reads its bit, fixed, and keeps
the cells and the bit nets out of every repair, tie splitting and buffer
removal. A pair placed apart from its reader would put the bit's net on
Metal4, and a later value would then change that layer too. The spare check
fails unless each pair is abutted, stands where global placement put it,
lies within 10 um of its reader, and each bit net is on Metal1 to Metal3
only. The sign-off equivalence check compares the bits' value with the
RTL.

The testbench reads the ID register in every case. An expected ID line
holds the block identifier, with the revision byte as 00 and flag 2 (the
interface's readback format is unchanged, the flag only marks the line). The
testbench checks the identifier against the line and the revision byte
against the model's revision file, which it reads at run time and never
from the RTL (plusarg ``+revision_file`` names another file). It fails a run
whose revision differs from the file's, whose identifier differs from the
line's, whose flagged line holds a revision byte, whose unflagged line
holds an ID value, or whose revision file is missing.

Spare cells
~~~~~~~~~~~

The layout carries groups of spare cells for metal-only ECOs. A group holds
the cells of release 1.2's ECO (six small gates, a register with reset and
scan, and a clock leaf buffer) and those of the commonest late fixes:

.. list-table:: One spare group
   :header-rows: 1

   * - Cells
     - Kit cells
   * - 3 inverters, 2 NAND2, 2 NOR2
     - sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nor2_1
   * - AND2, NAND4, NOR4
     - sg13g2_and2_1, sg13g2_nand4_1, sg13g2_nor4_1
   * - AOI21, OAI21, AO21, AOI22
     - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a21o_1, sg13g2_a22oi_1
   * - 2 MUX2, XOR2
     - sg13g2_mux2_1, sg13g2_xor2_1
   * - data buffer, clock buffer
     - sg13g2_buf_2, sg13g2_buf_4
   * - register with reset and scan
     - sg13g2_sdfrbpq_1
   * - tie cells for the inputs
     - 6 sg13g2_tielo, 1 sg13g2_tiehi

A group serves a fix of one or a few bits. The spare register stands on the
ungated clock, so a fix that needs an enabled or gated register takes one of
the two multiplexers to hold its value (D = enable ? new : Q), and the spare
clock buffer serves as a new leaf only where the parent's slew allows it,
since a metal-only ECO cannot resize the tree. A wider fix takes several
groups.

Every data input is tied low through the group's own tie-low cells, at most
eight inputs to a tie cell (the kit's fanout limit), and every output is left
open. The register's reset is tied high through the group's tie-high cell.
Its clock, shift enable and scan input are the design's, so that a fix that
uses it needs no new clock or scan wiring: it hangs on the ungated clock
before the clock tree is built, the tree clocks it like any ungated register,
and the stitching puts it on a chain with the other flops of the ungated
clock. A chain never ends on a spare register, because reset does not clear
it. The scan
shift check therefore shifts through every spare register. Sign-off's
equivalence check, which compares function mode, sees spare registers that
no output reads.

All spare cells and their tie cells are named ``spare_gNN_CELL_K`` (group,
kit cell without its prefix, index), so that the one pattern ``spare_*``
finds them in reports and in a frozen comparison's exceptions.

The block has 30 groups of 27 cells, each group three abutted rows about
27 um wide. 24 groups stand on a lattice with a pitch of 280 um east to west
and 360 um south to north, half a pitch in from the core's edges, and 6 more
in the middle of the lattice cells of the area that holds the
reintegration, configuration and east transmitter (x 950 to 1,970 um, y 230
to 870 um), where late changes are likeliest. A lattice point over an SRAM
or its keep-out takes the nearest free rows. Every row site is then within
350 um (Manhattan) of every cell of some group. The 810 cells are about 2.1%
of the 39,000 cells of a routed layout, or 1.5% without their 210 tie cells,
and take about 9,200 um2, 0.4 points of utilization.

The groups are placed in the floorplan stage, before global placement, and
fixed. They keep at least ten rows from each SRAM's pin edge, where the rows
are kept for read capture, write drivers and hold delay. No stage may size,
move or remove them: spare gates and tie cells are kept out of every repair
from the floorplan on, and spare registers from the end of clock tree
synthesis (the tree builder cannot take a register that is kept out). The
project's spare check compares every spare cell of the final layout with
the floorplan's, and every revision tie with the global placement's, and
fails on any difference and on a spare input that is not on its group's tie
net. The leakage of the spares and the clock power of the spare registers
stand in a row of their own in the power table.

A metal-only change reaches an open pin (a spare cell's output, or the
revision pair's unused tie) from above, with a Via1 on the pin's Metal1
shape and Metal2 from there, and it must not free another net to do so.
Before global routing the flow therefore obstructs Metal2 over every open
pin of the spare cells and revision ties. The router keeps its Metal2
spacing from each obstruction, and the obstructions stay in the final DEF,
so that a later change's own routing keeps the other pins clear too. The
tied inputs are not obstructed, since their tie nets must reach them.
``make checks-spares`` reports each open pin as covered where another
net's Metal1, Via1 or Metal2 lies within that layer's spacing of the pin's
Metal1 shapes, measured corner to corner as the kit's rules measure it, and
fails on any covered pin. Release 1.3 had covered pins,
among them the bit-1 tie-low under net ``_06273_`` and a NOR2 output of
group 28.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO starts, like a functional one, from the rebuilt routed
database of the latest release, checked by its SHA-256. It changes only
connections. Spare cells are wired in by moving their input pins from tie
nets to design nets and giving their outputs nets, and revision bits by
moving each changed bit's net to the other tie cell of its pair. Every other
net is held as routed: the router sees it as fixed metal, routes the changed
nets alone between Metal2 and Metal3, and their new wires are copied into the
release's database. No cell is added, removed, resized or moved, and the
base layers are the release's.

A net that only gains pins keeps its wiring, on whatever layers it has, and
the router adds a branch to each new pin. In the routing session Metal4,
Metal5, Via3 and Via4 are blocked everywhere except exactly round the kept
wiring of such nets, and a kept via's hole leaves no room for a second cut,
so a branch cannot climb above Metal3. A net that loses a pin (a tie net, or
a design net that a spare cell cuts) is routed again whole, and must lie on
Metal1 to Metal3 already.

The first such change steps the revision field from 0x13 to 0x14 and
nothing else. The bit nets that it moves lie on Metal1 to Metal3. A change
that wires a spare cell to a design net routes that net again, on whatever
layers its new path needs, so such a change names its own layers. The
revision step is a patch to the sources (the REVISION value, the model's
value and the bench's expected ID readbacks), built in a copy, and is run on
release 1.3 to show the metal path. It is recorded, not released. Its
sign-off uses the block's limits and a frozen start of the rebuilt release
1.3 database that keeps the base layers, ports, pins, pin order, outline,
placement and clock tree, and lets only Metal1, Via1, Metal2, Via2 and
Metal3 change. Equivalence is checked against a synthesis of the changed
RTL, and the bench reads ID as 0x54535014.

.. list-table:: Targets of the revision step
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - cells added, removed, resized, moved
     - 0
     - the tie cells of every value are in the base layout
   * - nets rerouted
     - at most 8
     - one net for each bit of the field; 0x13 to 0x14 changes bits 0, 1 and 2
   * - layers changed
     - Metal1 to Metal3 and Via1, Via2
     - the pairs are abutted and their readers placed next to them

Release 1.4: STATUS.ROW_CLIPPED
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds STATUS bit 5, ROW_CLIPPED, on release 1.3 as a metal-only
ECO, and steps ID.REVISION to 0x15 (0x14 was used by the signed-off dry
run). The interface (Registers, When registers take effect) gives its
rules. At commit ``11c9c98`` the change was a patch on release 1.3's sources
(``eco/row_clipped.patch``), so that the sources still built release 1.3's
base layout, and its layout change was the connection list
``eco/row_clipped.tcl``. The sources have since taken the patch in (see
Sources after release 1.4), and release 1.4 is built from that commit.

The bit is built from seven spare cells. The set term reads the east port's
registers, whose outputs are the port's words, so the bit sets at the end of
the cycle in which the clipped word is on the port.

.. list-table:: Gates of ROW_CLIPPED
   :header-rows: 1
   :widths: 18 22 60

   * - Net
     - Cell
     - Function
   * - word_n
     - NAND2, group 28
     - not (tp_tag[4] and tp_valid)
   * - set
     - NOR2, group 28
     - tp_kind nor word_n, that is tp_valid and not tp_kind and tp_tag[4]
   * - keep
     - NAND2, group 12
     - not (write_status and register_data[5])
   * - next
     - AO21, group 12
     - (q and keep) or set
   * - q
     - register, group 12
     - next at each rising edge of the ungated clock, 0 in reset
   * - read
     - AND2, group 12
     - a register read packet to address 0x06 in the pin register
   * - data[5]
     - MUX2, group 12
     - q when read is 1, else the queue's data bit 5 as released

The AO21 is the register's hold multiplexer: it keeps q while keep is 1 and
lets a set win over a clear at the same edge. No MUX2 is needed for the
hold, since the spare register already stands on the ungated clock. The
readback term selects q only for a read of STATUS, whose bit 5 the released
logic drives to 0, so every other request's data bit 5 is unchanged.

The design nets that the change joins are found by their function in
release 1.3's netlist (a decode of the pin register on random packets) and
named as the database names them:

.. list-table:: Design nets joined and cut
   :header-rows: 1
   :widths: 30 25 45

   * - Function
     - Net
     - Change
   * - tp_valid, tp_kind, tp_tag[4] registers
     - net5488, net6042, net6049
     - each gains a NAND2 or NOR2 input of group 28
   * - write_status, register_data[5]
     - _06353_, _06396_
     - gain the inputs of the NAND2 keep
   * - address 0x06 packet, register read packet
     - _06064_, net2739
     - gain the inputs of the AND2 read
   * - the queue's data bit 5
     - _06401_
     - loses the D inputs of the four queue entries' bit 5 to the MUX2, and
       feeds the MUX2's A0
   * - reset leaf
     - net7103
     - gains the register's RESET_B (3 loads before)
   * - the spare register's scan output
     - spare_g12_sdfrbpq_1_0_scan_q
     - gains the AO21 and MUX2 inputs; the scan chain stays as laid

Group 12 (x 1,257 um, y 544 um) is the group nearest to the queue entries
whose D inputs the MUX2 takes over (80 to 100 um). Groups 11 and 27 lie
nearer to the configuration decode (130 to 190 um against 210 to 230 um),
but in either the MUX2 and the register would be far from the entries, and
two more nets would cross between groups. Group 28 (x 1,396 um, y 726 um) is the group nearest
to the east port's registers (90 to 185 um). The set term sits there, so that
the three port registers, which also drive the port's long wires, each take
a short branch, and only the one set net (about 300 um) crosses to group 12.
Group 29 lies on the port's wires, but 600 um from group 12. Within each
group the cells are taken so that as few tie nets as possible lose inputs:
four tie-low nets and the tie-high net in group 12, two tie-low nets in
group 28.

The patch step checks the patched netlist against the synthesis of the
changed RTL twice before any routing: with the planner that finds
functional changes (no point may differ and no register may be missing),
and with a formal equivalence proof, since random patterns rarely hit a
decode of one exact register address. The spare register is compared under
the RTL register's name. The step then estimates, from the placement with
the built clock tree, the new paths and every released path through a net
that gains a branch (release 1.3's flow constraints):

.. list-table:: Timing estimate from the placement
   :header-rows: 1

   * - Paths
     - Setup slack, slow corner
     - Hold slack, fast corner
   * - to the ROW_CLIPPED register's D
     - 2.18 ns
     - 0.27 ns
   * - to the queue entries' data bit 5 D (4)
     - 1.73 to 1.76 ns
     - 0.27 to 0.28 ns
   * - to tp_valid, tp_kind, tp_tag[4]
     - 1.57, 2.24, 2.26 ns
     - 0.59, 0.41, 0.40 ns
   * - through write_status, register_data[5]
     - 2.18, 3.60 ns
     - 0.58, 0.61 ns
   * - through the address 0x06 and read decodes
     - 1.99, 2.26 ns
     - 1.25, 0.89 ns
   * - through the reset leaf, the register's output
     - 1.72, 6.91 ns
     - 0.97, 0.19 ns

Every path meets hold with margin over the flow's 0.15 ns, so no spare
buffer is needed as a delay. The queue entries stand on gated clocks that
reach them about 0.1 ns after the spare register's ungated leaf, and their
hold slack is among the closest. The block's worst paths lie elsewhere.

.. list-table:: Targets of release 1.4
   :header-rows: 1
   :widths: 28 22 50

   * - Figure
     - Target
     - Reason
   * - cells added, removed, resized, moved
     - 0
     - the spare cells and the revision ties are in the base layout
   * - nets rerouted
     - at most 30
     - the plan changes 26: 6 new nets, 9 nets that keep their wiring and
       gain a branch, 8 routed again whole (the queue's data bit 5, six tie
       nets that lose inputs and the register's tie-high net), and the
       revision step's 3 (two bit nets and one held net that gives way over
       bit 1's tie-low cell). The allowance of 4 is for held nets that cover
       a new pin and must give way.
   * - masks changed
     - Via1, Metal2, Via2, Metal3
     - the new nets and branches are routed on Metal2 and Metal3, and every
       new Via1 lands inside a cell's own Metal1 pin; Via3 and above are
       blocked during routing. Metal1 may change where a Via1 lands outside
       a pin, so the frozen check allows it.

Release 1.5
~~~~~~~~~~~

The sources hold release 1.4's function: the patch of commit ``11c9c98`` is
in the RTL, the model, the testbench and its cases, apart from the revision.
The expected readback lines no longer hold the revision (Revision field),
so a later revision step leaves the testbench and its cases as they are.
Release 1.5 is their base layout, on release 1.2's outline, rows and pins,
and reads ID.REVISION 0x16. It stitches the chains by clock branch (Scan
order), repairs hold by endpoint class (Hold margins), and keeps the open
pins of its spare cells and revision ties clear for metal-only changes
(Spare cells).

An ECO of release 1.5 started from its routed layout, which only its
sources rebuild, so every ECO target stopped before any layout step on
other sources and named the commits that build the earlier releases.
Release 1.6 takes that role over.

Release 1.6
~~~~~~~~~~~

Release 1.6 is the base layout of the same function for both speed grades
(Speed grades), on release 1.2's outline, rows and pins, and reads
ID.REVISION 0x17 at either grade. Its RTL differs from release 1.5's only in
REVISION. Synthesis and layout target 140 MHz, and the SRAMs lead their
read-capture flops by the planned advance. Every ECO starts from release
1.6's routed layout, which only its sources rebuild, and is signed off at
both grades.

Release 1.7: STATUS.QUEUE_STALL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 adds STATUS bit 6, QUEUE_STALL, to release 1.6 as a metal-only
ECO, and steps ID.REVISION to 0x18. The interface (When registers take
effect) defines the bit. The change is the patch ``eco/queue_stall.patch``
(RTL, model, testbench, cases, mutants and proof) and the connection list
``eco/queue_stall.tcl``, which the metal-only flow applies to release 1.6's
rebuilt database. Both run at commit ``d2a4128``, whose sources are release
1.6's. The sources hold the change since release 1.8.

In release 1.7's RTL, ``queue_hold``, which holds ``afe_ready`` low in the
next cycle, is registered without reset. Its copy is the queue cause of the
current cycle, and ``afe_valid`` with that copy sets the sticky bit. The
copy needs no reset there, because ``queue_hold`` is low throughout reset
(nothing can be accepted) and release 1.6's reset synchronizer holds the
block in reset for two clock edges after ``rst_core_n`` rises, which load
it. In test mode the synchronizer is bypassed, and the copy keeps its value
through a reset without clock edges, which the function mode does not see.
Release 1.8 clears the copy with the other control flops (Release 1.8). The
sticky bit has the asynchronous reset of every status bit. A STATUS read takes the bit among
the register terms of data bit 6, where the released logic reads 0 for
STATUS.

The release 1.6 netlist has no net for ``queue_hold`` itself, which synthesis
merged into ``afe_ready``'s logic. It is rebuilt from three released nets:
``_22571_``, low for a request at the pins that makes the third queued
request or owed word the fourth, and ``_22354_`` and ``_22363_``, bit 2 of
the next queue and owed counts, found in the cone of ``afe_ready``'s D
input. The other design nets were found by their function in release 1.6's
netlist with the ECO planner's comparison on random patterns. The
equivalence proof of the patched netlist covers every one of them.

.. list-table:: Gates of QUEUE_STALL
   :header-rows: 1
   :widths: 20 24 56

   * - Net
     - Cell
     - Function
   * - queue_full
     - MUX2, group 11
     - ``_22363_`` or ``_22354_`` (bit 2 of the next owed or queue count),
       as the select picks the tie-high when ``_22363_`` is 1
   * - queue_hold
     - MUX2, group 11
     - queue_full when ``_22571_`` is 1, else the tie-high, that is
       ``queue_hold``
   * - cause
     - register, group 11
     - queue_hold at each rising edge of the ungated clock, no reset (the
       reset pin stays on the group's tie-high)
   * - set_n
     - NAND2, group 11
     - not (afe_valid and cause)
   * - keep_n
     - O21AI, group 11
     - not (q and not (write_status and register_data[6]))
   * - next
     - NAND2, group 11
     - (q and keep) or set, so a set wins over a clear
   * - q
     - register, group 24
     - next at each rising edge of the ungated clock, 0 in reset
   * - nco_step_read
     - inverter, group 11
     - NCO_STEP's term of data bit 6 (``_06973_`` inverted)
   * - read
     - AO21, group 11
     - (q and address 0x06) or NCO_STEP's term
   * - read_n
     - inverter, group 11
     - read inverted, in place of ``_06973_`` at the NAND3 that gathers
       data bit 6's register terms

.. list-table:: Design nets joined and cut
   :header-rows: 1
   :widths: 34 22 44

   * - Function
     - Net
     - Change
   * - request at the pins that fills the queue or the owed words
     - ``_22571_``
     - gains the select of the second MUX2
   * - bit 2 of the next owed and queue counts
     - ``_22363_``, ``_22354_``
     - gain the first MUX2's select and input
   * - ``afe_valid`` after its input buffer
     - ``net7001``
     - gains the NAND2 set_n
   * - not write_status, not register_data[6]
     - ``_07611_``, ``net6487``
     - gain the O21AI's inputs
   * - address 0x06 decode of the read terms
     - ``_06698_``
     - gains the AO21's input
   * - NCO_STEP's term of data bit 6
     - ``_06973_``
     - loses the NAND3 ``_29180_`` to the inverter read_n, and feeds the
       inverter nco_step_read
   * - reset leaf near group 24
     - ``net6008``
     - gains the sticky register's RESET_B (5 loads before)
   * - spare registers' scan outputs
     - ``spare_g11_sdfrbpq_1_0_scan_q``, ``spare_g24_sdfrbpq_1_0_scan_q``
     - gain the new loads; the scan chains stay as laid

Group 11 (x 976 um, y 552 um) lies within 79 to 136 um of a pin of every
design net that the change joins (``net7001`` 79 um, ``net6487`` 81 um,
``_22571_`` 109 um, ``_07611_`` 112 um, ``_22363_`` and ``_22354_`` 129 um,
``_06698_`` 133 um, ``_06973_`` 136 um), so all the gates and the cause
register stand there. Each group has one register, so the sticky register
stands in another group, group 24 (x 1,116 um, y 374 um, 318 um from group
11, 68 um from its reset leaf ``net6008``). Group 24 lies 111 to 204 um from
the queue counts' nets, where a first plan put the cause register. Groups 10
and 12 lie 38 um nearer group 11, and would shorten the two nets that cross
between the groups by about that much, which changes no target. Two nets cross between the groups: next, and the sticky bit's
q. Within group 11 the cells are taken from three tie-low nets, and the
tie-high gives the MUX2s their constant 1 beside the cause register's reset
pin, which stays on it. Group 24 gives its register, whose D input leaves a
tie-low net and whose reset leaves the tie-high.

The readback term could not take the NAND3's sibling ``_29181_``, where
release 1.6's Metal2 of three held nets covers the input pin, so the change
enters one level earlier, at the NAND3's input C, which only its own net
covers. ID.REVISION steps from 0x17 to 0x18, which changes bits 0 to 3: the
four bit nets ``_06701_``, ``_06783_``, ``_06824_`` and ``_06872_`` move to
the other tie cell of their pairs.

The change may touch Metal1 to Metal3, Via1 and Via2. Every new Via1 is
meant to land inside a cell's own Metal1 pin, so the Metal1 mask should not
change, and the masks that do change are listed by ``make eco-masks``. The
patch step checks the patched netlist against the synthesis of the changed
RTL with the planner and with the formal equivalence proof before routing,
with the cause and sticky registers compared under the RTL's names.

.. list-table:: Targets of release 1.7
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Target
     - Reason
   * - cells added, removed, resized, moved
     - 0
     - the spare cells and the revision ties are in the base layout
   * - nets rerouted
     - at most 30
     - the plan changes 29: 8 new nets, 7 design nets that gain a branch,
       ``_06973_``, ``net6008``, the two spare scan outputs, 6 tie nets and
       the 4 revision bit nets
   * - masks changed
     - Metal2, Via1, Via2, Metal3 expected
     - Via3 and above are blocked while the change is routed
   * - setup, hold
     - +0.05 ns at 140 MHz, +0.03 ns at both grades
     - the grades' targets (Speed grades)
   * - power on the workload
     - 29.5 mW at 120 MHz, 37 mW at 140 MHz
     - the grades' targets

Release 1.8: reset taken at clock edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 is a new base layout, on release 1.2's outline, rows and pins,
and reads ID.REVISION 0x19 at both grades. Its sources hold release 1.7's
function and take ``rst_core_n`` at clock edges only (Clocks, reset and
modes):

* The synchronizer's flops have no asynchronous clear in function mode, so
  the reset request (its second stage) falls at a clock edge. A third flop
  drives the control flops' asynchronous clear one edge later, and the
  recovery and removal checks time that path as it is asserted and
  released.
* ``afe_ready``, the memories' enable, write and read flops and the east
  output flops take the request as a synchronous clear, so they are low at
  the edge at which the clear is asserted and never move between edges.
  The memories' address and data flops load only on an access, through
  clock gates, and an access is never issued after the request.
* In test mode the reset clears the synchronizer's flops at once, so that a
  reset held while ``test_mode`` falls stays in force through the exit.
* The cause register of QUEUE_STALL is cleared with the other control
  flops. The clear reaches the flops well after the edge at which it is
  asserted, so the next edge can catch the logic behind them unsettled, and
  a reset that only one edge takes is released after that edge. Every other
  flop that the clear does not reach loads only through a clock gate, when
  its unit takes data, so it carries nothing across a reset.

The release of the reset reaches the logic one edge later than in release
1.7, and the interface gives the cycle counts. The logic added is one flop,
the test-mode clear, an AND term at the D input of ``afe_ready`` and of the
twelve memory control flops, and one on each of the east outputs' two load
selects. The ECO scripts of release 1.7 stay in ``eco/`` as its record and
are not part of the build.
