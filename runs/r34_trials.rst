Run 34: trial layouts of release 1.5
====================================

The flow took three changes for release 1.5 (specification, Scan order,
Hold margins and Spare cells): chains stitched by clock branch, hold
repaired per endpoint class, and Metal2 obstructed over the open pins of the
spare cells and revision ties. Each trial below is a whole layout of the
folded sources (commit ``c50f382``'s RTL, synthesized as in run 32) built by
``make final`` at 8 threads in a build folder of the working tree, with the
flow of the commit named. Area is the placed standard-cell area without the
spares, from ``scripts/area_classes.py``. Slack, power and the clock figures
come from each trial's own sign-off run (``--only`` as listed) and
``make checks-clocks`` on its parasitics.

=====  ===========================================  ==========  ==========  ============================================
Trial  Change                                       Area (um2)  Hold cells  Result
=====  ===========================================  ==========  ==========  ============================================
A      first plan: keep-out over each open pin's    --          --          stopped in detailed routing: 30 tied nand4
       bounding box                                                         A pins without access (RV15-1)
B      keep-out over each Metal1 shape of the 578   718,664     494         routed clean, 0 router violations; 4 of
       open pins                                                            the 8 scan-out buffers removed by repair
C      B with the scan-out buffers kept             725,169     480         setup repair added 958 buffers where B
                                                                            added 336: the same flow varies by 1%
D      no buffering kept from timing-driven         761,148     463         rejected: the design repair put back
       global placement                                                     3,553 buffers (27,441 um2)
E      C with one tie for up to eight SRAM pins     716,325     482         sign-off slack: setup +1.091 ns, hold
       and the port paths as a class (578 pins)                             +0.087 ns (run of ``--only slack``)
F      margins 0.11, 0.10, 0.10 and 0.09 ns         716,347     480         whole sign-off but DRC passed; workload
       (SRAM, data, scan, ports)                                            power 28.65 mW; chain wire 267 mm
G      F with chains as bands walked west to east,  716,657     407         record run: power 28.306 mW, setup
       paths shortened                                                      +1.013 ns, hold +0.070 ns, clock spread
                                                                            0.425 ns, clock transition 0.161 ns
H      G with power recovery after setup repair     714,304     356         rejected: recovery resized 2 cells
I      G with the tree's skew bound at 0.25 ns      720,743     541         spread 0.320 ns, transition 0.162 ns,
                                                                            power 28.591 mW, setup +0.874 ns
J      I with the clock slew aim at 0.13 ns         721,043     540         spread 0.336 ns, transition 0.147 ns,
                                                                            power 28.617 mW, setup +0.874 ns,
                                                                            hold +0.088 ns: the release layout
=====  ===========================================  ==========  ==========  ============================================

Trial A ran on the plan as the reviewer first read it (RV15-1). Its log
was overwritten by a later build. Trials B to E ran before commit
``1a189fd``, F with the flow of ``f6f149e``, G with that of ``70c49d1``,
and I and J with that of ``b501200``. Trial J from an empty folder at ``b501200`` gives the final DEF
``22af0d5bbce9``, the same as J built stage by stage.

Trial B's scan-out buffers fell to repair behind the ports' own buffers,
so four chains reached their ports without one, which the scan order check
refused. A layout between A and B, with the shapes obstructed but the
revision ties' open pins missed (570 pins), routed clean too. They are now kept by ``dont_touch``. Trial C shows how much one
such change moves the result: the area differs by 6,500 um2 from B. The
tie split gave each tied-off SRAM pin its own tie, about 830 cells, and
repair split the shared ties again until their nets were kept whole.

With the tree's skew bound at 0.3 ns, the new order left the tree at 0.363
ns of skew, and the own clock check read a spread and a clock transition
over release 1.3's (0.368 and 0.153 ns). The bound of 0.25 ns brought the
spread to 0.320 ns, and the lower slew aim of the routed ECO the worst
transition to 0.147 ns, for 0.03 mW of clock power over trial I and
about 300 um2.

Chain wire on trial G's placement, from each chain's hops between cell
origins: 243 mm in 8 chains, 159 hops over 200 um, against 166 mm and 64
hops in release 1.3. Trial F's first branch-first order, which walked the
whole block nearest first, had 267 mm and chain ends far from the scan
ports.

Not checked on the trials: the kit's extra DRC rules, the views, and any
trial but G's own checks (``make checks`` passed on G). Trials B to E used
the first margins (0.10, 0.11, 0.09 ns).
