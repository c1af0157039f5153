Hand-off views of the clock-gated layout
========================================

``make views a1-views copy-views`` wrote the views of both revisions from the
layouts of run ``signoff_cg``, and ``make signoff`` builds them again before each
sign-off run. Written twice from the same layout, the abstract, the three
Liberty files, both SDC files and both spare-cell maps came out byte for byte
the same; the sign-off run ``record_cg`` passed ``rebuilt`` 4 of 4 against the
committed copies.

The abstract
------------

Written with every shape as drawn, the abstract was about 80 MB. It now
obstructs M1 to M6 over the die and M7 everywhere but the 1,384 reserved
tracks, and keeps the pins and the M8 and M9 straps as drawn (248 kB).

The delivered SDC
-----------------

The project's SDC files take their port reference from the sign-off helper,
which the chip team does not have. The delivered files are written by the timer
from the constraints read on the final layout with the clocks propagated, so
each port delay names a register clock pin (``-reference_pin``) and needs no
helper. OpenROAD's ``write_sdc`` was tried first and left out the SRAM
derates, so the layout tool writes them (``tools/README.rst``).

Each delivered SDC was read on the delivered netlist and SPEF with the kit's
Liberty and the SRAM's, with no warning, so every port, pin and cell that it
names exists. Worst slacks:

=================  ==============  ==============  ==========
worst slack (ps)   delivered SDC   project SDC     sign-off
=================  ==============  ==============  ==========
func setup, SS     +162.35         +162.35         +166.76
func hold, SS      +36.05          +36.09          +38.06
func setup, FF     +332.37         +332.54         +331.99
func hold, FF      +7.79           +6.60           +8.93
shift setup, SS    +4903.85        +4903.81        +4923.97
=================  ==============  ==============  ==========

The delivered and the project's SDC agree within 1.2 ps on the same netlist and
SPEF. Against the sign-off run, which extracts its own parasitics and chooses
its reference pin at each corner, they read up to 4.4 ps less setup slack at
SS and 1.1 ps less hold slack at FF, on the pessimistic side.

The views check
---------------

``make check-views`` ended with ``30 passed, 0 failed``. Some of its lines:

.. code-block:: text

   PASS lef pin edges: 1196 signal pins, 0 misplaced
   PASS lef reserved M7 tracks: 1384 of 4150 tracks reserved, 1384 M7 shapes, 0 on a reserved track
   PASS SS model arcs: 2 clock, 598 input, 2 reset, 592 output, 2 constant ports, 0 faults
   PASS SS model input timing: 2392 setup and hold values, largest difference +0.66 ps (req_valid setup fall), 0 beyond 2.0 ps
   PASS func SDC hold at FF: worst slack +7.79 ps, +6.60 ps from the project's SDC, within 3.0 ps

``make check-views-faults`` ran the check on four bad copies, and each was
caught:

.. code-block:: text

   FAIL lef reserved M7 tracks: 1384 of 4150 tracks reserved, 1385 M7 shapes, 1 on a reserved track (OBS 132.672 94.0 132.704 96.0 over the track at x = 132.688)
   FAIL SS model arcs: 2 clock, 598 input, 2 reset, 592 output, 2 constant ports, 1 faults (wr_data[5] has no setup_rising arc to clk)
   FAIL FF model input timing: 2392 setup and hold values, largest difference +20.00 ps (wr_valid setup rise), 1 beyond 2.0 ps (wr_valid setup rise: model 20.74, timer 0.74 ps)
   FAIL func SDC read at SS: 1 warnings (Warning 366: unmatched_port_func.sdc line 2438, port 'rd_data[512]' not found.)

A1
--

The A1 spare-cell map marks 17 spares, 12 for change 1 and 5 for change 2,
the same as the ECO's own list. A1 is delivered with A0's abstract and models:
its pins, outline and base layers are A0's, which the A1 run's frozen check
holds, and its flag paths are slower, which the A0 models do not show.

Not checked: the reset inputs' setup values against the timer, because the
model turns their bounded release delay into a setup arc counted from the clock
edge, and the clock-to-output values, whose arcs are only checked to be there.
