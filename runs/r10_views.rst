Run 10: hand-off views against sign-off, and the clock input buffer
=====================================================================

The hand-off views were read back for the first time against the layout
that sign-off judged, and the Liberty views were timed in a wrapper against
the sign-off run's own port slack. Three faults came out, and one of them
changed the layout. All runs here were made in the development build folder
on the flow of the commit named, with ``signoff run signoff/tsp.toml --only
timing`` for the sign-off tables.

Constraints that fail at the fast corner
----------------------------------------

The first timer read-back of the flattened SDC stopped at the fast corner,
with an error that no library ``sg13g2_stdcell_slow_1p08V_125C`` was loaded
for ``set_driving_cell``. ``write_sdc`` names the first library loaded in each ``set_driving_cell``.
The views now drop that option, so that the driver is found in whichever
library the chip has loaded. Both mode files then read at both corners on
``tsp.v`` with no warning (commit ``f650bda``).

Extraction of the views
-----------------------

The views' SPEF came from the router's own extraction. With the same rules
and the technology LEF's cut resistances, its median net resistance was 0.16
times that of OpenROAD's extraction, which sign-off uses (``afe_cfg``: 47.8
against 120 ohm). The views now take OpenROAD's extraction of the final DEF,
scaled to the corner's RC as sign-off scales it:

==============================  ===========  ==============
Worst slack, function mode      slow setup   fast hold
==============================  ===========  ==============
sign-off                        +0.875 ns    +0.126 ns
views, router's extraction      +0.78 ns     +0.15 ns
views, OpenROAD's extraction    +0.87 ns     +0.13 ns
==============================  ===========  ==============

The views against the block
---------------------------

``make checks-view-timing`` times the abstract and each Liberty view in a
wrapper with the port budgets and compares each port group's worst slack
with the sign-off run's tables. On the layout of commit ``761265b`` the
views missed by up to 44 ps, and were easier than the block in ten of
twenty figures (view minus sign-off, ps):

=========  ==========  ==========  ==========  ==========
Group      slow setup  slow hold   fast setup  fast hold
=========  ==========  ==========  ==========  ==========
west_in    +34         -42         +11         -15
afe_ready  -43         +36         -15         +13
east_out   -43         +38         -15         +14
scan_in    +37         -41         +13         -15
scan_out   -44         +35         -15         +12
=========  ==========  ==========  ==========  ==========

The pattern is one of a clock that reaches the view 40 ps late at slow and
15 ps late at fast. The tree's root stood in the middle of the block, and
the 1.1 mm of wire from the west pin to it hung on the pin. The wrapper sees
that wire as one lumped load of 0.129 pF, so its ``sg13g2_buf_8`` driver took
82 ps, where the block's own timing, on the distributed wire, had 40 ps. The
view cannot hold this, because it is the chip's driver that is slowed.

The flow now places an ``sg13g2_buf_16`` 5 um inside the core at the clock
pin, after the tree is built, so the chip drives one buffer input and the
wire is timed inside the block (commit ``2b06d4c``). On that layout the
views came within 2 ps of the block, still easier by 1 or 2 ps in five
figures, from the interpolation of their tables. The views therefore carry a
guard band of 5 ps (setup and hold checks harder, and one clock-to-output
arc later and one earlier for each output), and then lie 3 to 7 ps below the
block in every figure (commit ``31dbd5d``).

Sign-off timing of the new layout:

=========================  ==========  ==========
Figure                     run 9       run 10
=========================  ==========  ==========
setup, function, slow      +0.875 ns   +0.982 ns
hold, function, fast       +0.126 ns   +0.135 ns
mean clock arrival, slow   1.694 ns    1.720 ns
mean clock arrival, fast   0.742 ns    0.753 ns
cell area                  740,010     741,193 um2
power on the workload      42.07 mW    42.15 mW
=========================  ==========  ==========

A recording run (``--record --only function,logic,layout,timing,project``)
passed every check it ran, 27 of them, and renewed ``signoff.csv``. DRC and
LVS of this layout ran in the release, run 11.
