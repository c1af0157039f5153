Release 1.1
===========

Release 1.1 is commit ce4d7b4. In a fresh clone of it, with an empty build
folder, ``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` ran synthesis, the A0
layout to GDS, the A0 views, the A0 sign-off run with ``--release`` and every own
check of A0, then the A1 sources, the ECO on the new A0 database, the A1 layout
and views, the A1 sign-off run with ``--release``, the ECO's proof, flag timing
and layer comparison, the A1 netlist tests and the A1 full-flag test. It ended
with exit 0 in about 33 minutes on 8 threads (run ``release_1_1``), with a DRC
draw running beside it on 4 threads.

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 31 passed; not applicable: antenna, levels, faults

Nothing was open: the project has no ``signoff/pending`` or ``tb/pending``.
Both ``record`` checks passed 20 of 20 items against ``runs/signoff.csv``
(run ``record_1_1``), and both ``rebuilt`` checks 4 of 4: the abstract and the
three timing models built in this run equal the committed ones. Every figure
equalled run ``record_1_1``'s.

=====================  =============  =============
figure                 A0             A1
=====================  =============  =============
setup WNS, SS          +134.6 ps      +134.4 ps
hold WNS, FF           +16.3 ps       +14.9 ps
power, workload run    88.3 mW        88.3 mW
cell area              6,037.4 um2    6,037.4 um2
synthesized cells      25,193         25,180
placed cells           33,513         33,513
static IR drop         0.93%          0.93%
=====================  =============  =============

Own checks, A0: floorplan 52 of 52, final layout 50 of 50, cells 2 of 2
(SRAM clocks behind gates of their own), timing 4 of 4 at SS and 1 of 1 at FF
(skew 25.9 and 20.8 ps, insertion 295.2 ps, flag paths 283.8 ps, gating
163.7 ps), scan flush of all nine chains, reset four-state test, views 30 of 30,
full-flag test and SRAM gate test. A1: ECO equivalent, flag paths 273.1 ps and
the added loop 287.8 ps, 0 base layers differ (12 routing layers do), scan and
reset tests, full-flag test. The A1 changes took 12 and 5 spare cells.

The CI script (``bash .ci/run``, in a fresh clone of ce4d7b4 with an empty
``HOME``) passed all of its five steps: the testbench with coverage and
mutants, the flow through placement, equivalence of the placed netlist, the
early sign-off and the floorplan check.
