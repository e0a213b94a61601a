Run 14: the clock structure
===========================

These runs took the RTL of run 13 (commit ``624eca4``) through the layout
with one change to the clock structure at a time. Each was judged at
placement or after the tree, with estimated wires, and the ones that looked
useful were routed and their power read by ``signoff run signoff/tsp.toml
--only power`` and ``scripts/power_table.py``. All ran at 4 to 8 threads in
development build folders.

Clock transition limit
----------------------

The constraints now hold ``set_max_transition 0.18 -clock_path`` (commit
``c89a8ff``), derived in the specification from sign-off's typical-corner
bar. The tree builder reads it and aims its leaves at 139 ps at the slow
corner. On the same RTL and flow, the block's power fell from 29.18 mW (run
13, no limit) to 28.58 mW, 0.4 mW of it in the subtrees behind the gates.

On release 1.0's layout the new slew check found 10 pins over the limit at
the slow corner, at five snapshot gates that drive an ``sg13g2_buf_16``
(0.198 ns worst, extracted). After the change no extracted pin is over it.

Gates at their flops' centre
----------------------------

After timing-driven global placement the gates stood 195 um on average
from the centre of the flops that they clock, and the placer only brought
them back in detailed placement. The flow now moves each gate to that centre
before detailed placement (``flow/place_global.tcl``).

======================================  ========  ===========
Same RTL and limit                      as is     gates moved
======================================  ========  ===========
clock buffers and inverters             1,405     1,486
clock tree ahead of the gates (mW)      2.13      2.02
clock tree behind the gates (mW)        3.31      3.14
block (mW)                              28.58     28.28
======================================  ========  ===========

The gain is smaller than the gates' move suggests. In the routed layouts
the gates end within 10 um (median) of their flops' centre either way, and
what sets a gated net's length is how far the flops of one gate spread: a
mean of 206 um from the gate, because each accumulator bit stands beside its
own adder bit, multiplexer and snapshot slot.

Lane regions, rejected
----------------------

The lanes and their snapshot slots (3,816 named cells) were given eight
placement regions of 440 x 160 um, two lanes a row in the pins' order from
north to south, so that each lane follows the west pins of its sample.
Global placement with timing:

======================================  ==========  ==========
At global placement                     no regions  regions
======================================  ==========  ==========
worst setup slack (ns)                  +0.29       -1.13
wire length, half perimeter (m)         2.07        4.45
gated clock nets, half perimeter (um)   123,847     81,702
======================================  ==========  ==========

The gated nets were 34% shorter, but the wire length doubled and the
products, the snapshot load and the entries missed setup by up to 1.13 ns.
The lanes' multipliers and adders, which synthesis leaves without a unit
name, were drawn out of the regions toward the shared broadcast and control
nets. The flow keeps the lanes unfenced.

A buffer at each gate, rejected
-------------------------------

A ``sg13g2_buf_8`` beside each of the 227 gates, held by dont_touch before
the tree, made every gate the root of a subtree that starts with a strong
driver. The tree then had 1,443 buffers and 267 ps of skew (373 ps without),
but the routed block drew 28.49 mW against 28.28 mW, since each added
buffer toggles with its gate. The builder's own option to copy clock gates
made no copy on this design.

Repeaters on the trunk
----------------------

The tree's root stands at the centre of the registers (990, 599 um), and
the pin's buffer drove it through about 1 mm of wire along the middle of the
band, so that the root's input saw 0.345 ns of slew on estimated wires at
the slow corner. The flow now puts a repeater about every 350 um on that
trunk, along the middle of the band at the pin's height (two here). The
root's input slew fell to 0.075 ns, every branch gained the same 47 ps of
insertion, and the block's power rose by 0.04 mW (28.32 mW in run 15).
