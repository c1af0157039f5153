Hand-off views of the signed-off layout
=======================================

``make views a1-views`` wrote the views of both revisions from the layouts of run
``clean_signoff`` (commit 10a491a), copied into an empty build folder with make told not to
remake the routed database. Run a second time from the same layouts, the LEF, the three
Liberty files, both SDC files, both spare-cell maps and the layer report came out byte for byte
the same. ``make copy-views`` put the committed ones into ``views/``.

The delivered SDC
-----------------

The project's SDC files take their port reference from the sign-off helper, which the chip team
does not have. The delivered files are now written by the timer from the constraints read on
the final layout with the clocks propagated, so each port delay names a register clock pin
(``-reference_pin``) and needs no helper. OpenROAD's ``write_sdc`` was tried first and left out
the SRAM derates, so the layout tool writes them (``tools/README.rst``).

Each delivered SDC was read on the delivered netlist with the kit's Liberty and the SRAM's, and
on sign-off's own database and parasitics of the same layout, and compared with the project's
SDC:

=================  ===============  ===============  ===============  ==========
worst slack (ps)   delivered SDC,   project SDC,     delivered SDC,   sign-off
                   flow SPEF        flow SPEF        sign-off SPEF    run
=================  ===============  ===============  ===============  ==========
func setup, SS     +114.29          +114.22          +106.47          +107.22
func hold, SS      +42.47           +42.43           +39.56           +40.07
func setup, FF     +235.14          +236.08          +229.66          +231.80
func hold, FF      +12.90           +13.44           +12.39           +13.70
shift setup, SS    +4475.27         +4475.33         +4499.39         +4498.64
shift hold, FF     +12.90           +13.44           +12.39           +13.70
=================  ===============  ===============  ===============  ==========

No file gave a warning, so every port, pin and cell that they name exists. The reference pin is
chosen at SS, where it lies nearest the mean arrival. Sign-off chooses one for each corner, so
at FF the delivered files read up to 2.1 ps from sign-off's figures, on the pessimistic side for
hold. The 7 ps between the first and the third column at SS is the flow's extraction against
sign-off's own.

The views check
---------------

``make check-views`` on these views ended with ``30 passed, 0 failed``. Some of its lines:

.. code-block:: text

   PASS lef pin edges: 1196 signal pins, 0 misplac ed
   PASS lef reserved M7 tracks: 1384 of 4150 track s reserved, 16598 M7 shapes, 0 on a reserved track
   PASS SS model arcs: 2 clock, 598 input, 2 reset , 592 output, 2 constant ports, 0 faults
   PASS SS model input timing: 2392 setup and hold  values, largest difference +0.45 ps (req_valid setup rise), 0 beyond 2.0 ps
   PASS FF model input timing: 2392 setup and hold  values, largest difference +0.20 ps (wr_data[355] hold fall), 0 beyond 2.0 ps
   PASS func SDC hold at FF: worst slack +12.90 ps , +13.44 ps from the project's SDC, within 3.0 ps

The models leave the clock uncertainty to the top: their setup and hold values were 30 ps and
8 ps below the timer's until the check dropped the uncertainty from its own session as well.

``make check-views-faults`` ran the check on four bad copies, and each was caught:

.. code-block:: text

   reserved_track: FAIL lef reserved M7 tracks: 13 84 of 4150 tracks reserved, 16599 M7 shapes, 1 on a reserved track (OBS 132.672 94.0 132.704 96.0 over the track at x = 132.688)
   missing_arc: FAIL SS model arcs: 2 clock, 598 i nput, 2 reset, 592 output, 2 constant ports, 1 faults (wr_data[5] has no setup_rising arc to clk)
   missing_arc: FAIL SS model input timing: 2390 s etup and hold values, largest difference +0.45 ps (req_valid setup rise), 2 beyond 2.0 ps (wr_data[5] setup rise: model none, timer 54.89, wr_data[5] setup fall: model none, timer 18.82)
   setup_off: FAIL FF model input timing: 2392 set up and hold values, largest difference +19.96 ps (wr_valid setup rise), 1 beyond 2.0 ps (wr_valid setup rise: model 60.50, timer 40.54 ps)
   unmatched_port: FAIL func SDC read at SS: 1 war nings (Warning 366: unmatched_port_func.sdc line 2438, port 'rd_data[512]' not found.)

A1
--

The A1 spare-cell map marks 18 spares, 12 for change 1 and 6 for change 2, the same as
``a1_respin.rst``. Planted in a copy of the ECO log, a spare left out of its change's list and a
spare listed that kept its A0 nets each stopped the map with a message.

A1 is delivered with A0's abstract and models. An abstract written once from the A1 layout had
the same pins as A0's and passed the abstract part of the check, reserved tracks included. A1's
own SS model differed from A0's by at most 2.8 ps on any port arc, and its minimum period of
``clk`` was 846.7 ps against 827.2 ps, from the slower flag paths.

The whole A0 sign-off run with the new ``[[rebuilt]]`` table ended in ``SIGNOFF PASS
rainwater_pb: 30 passed`` (``rebuilt 4 of 4 items passed``). The A1 run's ``rebuilt`` check was
run alone (``--only rebuilt``) and passed 4 of 4; the whole A1 run was not repeated.

Not checked: the reset inputs' setup values against the timer, because the model turns their
bounded release delay into a setup arc counted from the clock edge, and the clock-to-output
values, whose arcs are only checked to be there.
