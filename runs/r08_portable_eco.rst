Run 8: fixed outline, OpenROAD's commands and the timing ECO stage
===================================================================

The layout scripts of run 7 called commands and options that OpenROAD does
not have, so they ran only in the router that built them: ``align_tracks``,
``set_extraction_rules_file``, ``extract_parasitics -for_timing``,
``write_timing_model -corner``, ``detailed_route -check_only``,
``repair_routed_timing`` and ``clock_tree_synthesis -max_skew``. Each now
has OpenROAD's form:

* extraction is ``define_process_corner`` and ``extract_parasitics
  -ext_model_file`` with the kit's rules, then ``write_spef`` and
  ``read_spef``,
* the timing views take ``write_timing_model -scene``,
* the final stage checks the routed design with ``drt::check_drc``,
* the tracks are only made, since the router aligns them with the rows
  itself,
* the skew bound of the clock tree comes from the build's layout hooks, the
  one option that OpenROAD lacks. Without it the router's tree builder
  spent skew on timing and left 1.07 ns between registers (0.39 ns with
  it).

``make check-commands`` lists every command and option of ``flow/`` and
``scripts/`` against OpenROAD 26Q2's own commands, help texts and proc
bodies. The whole listing is ``r08_commands.txt``, and it ends:

::

  commands: 207 commands, 112 options, 0 missing

The timing ECO is now a scripted stage of the flow on the routed database
(``flow/eco.tcl``, ``8_eco``). It extracts the routed wires, repairs setup
and then hold at the flow's margin of 0.15 ns, legalizes, unroutes every
net whose pins changed or moved, and routes them again with an incremental
global route and a detailed route. On this netlist it found no setup miss
and brought 329 endpoints up to the hold margin:

::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 329 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1375 hold buffers.
  eco: 2880 nets touched
  [INFO DRT-0199]   Number of violations = 0.

The die and core are now numbers in the floorplan settings (2192.16 x
1107.54 um and 2172.00 x 1084.86 um), the outline that run 7 derived. The
floorplan is the same as in run 7. The floorplan check gave 52.8%
utilization at the floorplan in this run, because its LEF reader took the
first cell of the kit's LEF (``sg13g2_a21o_1``) for the name in a property
definition and left that cell uncounted. With the reader mended it gives
53.1%, the flow's own figure.

Sign-off ran at the release bars on the layout built in a development
folder from commit ``2fd2a10`` (``signoff run signoff/tsp.toml --release
-j 8``, 16 minutes), and passed:

::

  PASS  slack        39 of 39 items passed, 173 s
  PASS  lvs          10 of 10 items passed, 846 s
  PASS  drc          3 of 3 items passed, 942 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

==============================  ===========  ===========
Figure                          Run 7        Run 8
==============================  ===========  ===========
Placed cells                    36,919       38,294
Cell area                       729,998 um2  740,010 um2
Utilization, routed             56.5%        56.9%
Setup slack, worst              +0.875 ns    +0.875 ns
Hold slack, worst               +0.097 ns    +0.126 ns
Clock skew (sign-off)           0.214 ns     0.214 ns
Insertion delay, slow, mean     1.69 ns      1.69 ns
Power (workload)                41.8 mW      42.1 mW
Static IR drop                  0.084%       0.084%
Router violations               0            0
DRC markers (release deck)      --           0
==============================  ===========  ===========

The hold buffers cost 1.4% of cell area and 0.3 mW, and gave 29 ps of hold
at the fast corner. Setup and the clock tree are unchanged, because the ECO
touched only data paths below the hold margin.

Not checked here: the kit's extra DRC rules (run on the same layout's GDS
in run 9), metal density, and the inside of the SRAMs in DRC and LVS. The scripts were held
against OpenROAD's help, but the flow was not run in OpenROAD itself,
which cannot read the router's databases.
