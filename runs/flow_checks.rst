Flow stops and checks seen failing
==================================

Each stop of the flow and each check that CI runs was run once on a deliberately broken
copy of the project, to see it fail. The copies were made outside the repository and built
with ``make``; nothing of them is kept.

==========================  ================================================  =======================================================
check                       broken input                                      result
==========================  ================================================  =======================================================
constraint matches nothing  ``set_false_path -hold -from [get_ports           ``get_ports no_such_port matches nothing``,
                            no_such_port]`` added to the functional SDC       ``make place`` exits 2 before the floorplan
unconstrained endpoint      the commit output delays removed                  ``10 endpoints are unconstrained``, exit 2
illegal macro               ``PAIR_GAP = -6`` (pairs overlap)                 ``MPL-0041 ... Found overlap with other macros``,
                                                                              ``make floorplan`` exits 2
illegal macro               ``PAIR_GAP = 30`` (no room for the side regions)  ``FLW-0903 the west and east regions are only
                                                                              17.82 um wide``, exit 2
unconnected supply          the M6 to M8 stacks left out                      ``PSM-0069 Check connectivity failed on VDD``, exit 2
unconnected supply          ``global_connect`` left out after the spares      ``FLW-0952 4326 supply pins are not connected``, exit 2
unconstrained endpoint,     the placed database read with the commit output   ``FLW-0951 10 endpoints are unconstrained``
placed design               delays removed (the placement hook's check)
floorplan and scan check    ``RESERVED_TRACK_STEP = 4``                       3 failed: the setting, ``339 of 1356 reserved tracks
                                                                              covered``, ``2030 of 5950 M7 supply shapes on reserved
                                                                              tracks``; exit 1
floorplan and scan check    timing repair put a clock inverter on a chain     ``chain 2 splits or stops after 40 flops``; a real
                                                                              fault of the check, fixed (see placement_repair.rst)
equivalence                 one AND2 of the placed netlist made an OR2        ``Verdict: NOT-EQUIVALENT (exit 1)``
==========================  ================================================  =======================================================

The floorplan and scan check also found a real fault in the first version of the spare
insertion: a spare flop had been spliced between a synchronizer's first and second stage
(``u_csr_cdc.u_strobe_sync.stage1[0]$_DFF_P_ is a first stage followed by another flop``).
Spares now skip a flop whose chain successor takes its D from it.

The early sign-off run and the testbench checks are the sign-off command's own and were not
broken on purpose.
