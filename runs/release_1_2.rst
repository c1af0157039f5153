Release 1.2
===========

Release 1.2 is commit 074928a. In a fresh clone of it, with an empty build
folder, ``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` built and signed off
A0, then the A1 respin on it, then the speed grade, each with its views and
own checks (run ``release_1_2b``, about 70 minutes on 8 threads, with two DRC
draws of the grade running beside it on 4 threads for part of the time). The
make ended with exit 0.

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rainwater_pb_g12: 30 passed; not applicable: frozen, antenna, levels, faults

Each record check passed 20 of 20 items against ``runs/signoff.csv``, A0 and
A1 against the rows of run ``record_1_1`` and the grade against those of run
``record_g12b``, and each rebuilt check 4 of 4. Every figure of A0 and A1
equalled release 1.1's, and every figure of the grade equalled run
``record_g12b``'s.

=====================  =============  =============  =============
figure                 A0             A1             grade
=====================  =============  =============  =============
clock                  943 ps         943 ps         833 ps
setup WNS, SS          +134.6 ps      +134.4 ps      +63.3 ps
hold WNS, FF           +16.3 ps       +14.9 ps       +10.0 ps
throughput each way    271.5 Gb/s     271.5 Gb/s     307.3 Gb/s
power, workload run    88.3 mW        88.3 mW        100.85 mW
cell area              6,037.4 um2    6,037.4 um2    6,031.5 um2
synthesized cells      25,193         25,180         25,168
=====================  =============  =============  =============

Own checks, all passing. A0: floorplan 52 of 52, final layout 50 of 50, cells
2 of 2, timing 4 of 4 at SS and 1 of 1 at FF, scan flush, reset test, views 30
of 30, full-flag, SRAM gate and read-set tests. A1: ECO equivalent, flag paths
through the added nets 287.8 ps, 0 base layers differ, scan and reset tests,
full-flag test. Grade: floorplan 52 of 52 (pins on A0's places), final layout
50 of 50, cells 2 of 2, timing 4 of 4 at SS and 1 of 1 at FF (skew 25.9 and
21.3 ps, insertion 292.6 ps, gating 178.4 ps, flag paths 201.1 ps), scan
flush, reset test, full-flag, SRAM gate and read-set tests, and the views
check 31 of 31.

The mutation run of the grade's sign-off again left its one survivor
(``low_three``), which the sign-off bench cannot reach and ``make read-set``
catches. The release run does not run the grade's late-change trial; it ran
on the same grade layout at commit 074928a (run record Speed grade closure,
Late changes on the grade).

The CI script (``bash .ci/run``, in a fresh clone of commit 074928a, with an
empty ``HOME``) passed all five of its steps in about 5 minutes.

First candidate
---------------

Release 1.2 was first declared at commit 9ce1184 (run ``release_1_2``, the
same command in a fresh clone). Its three sign-off runs passed, with A0 and A1
as above and the grade's figures those of run ``record_g12``: setup +68.7 ps,
hold +10.7 ps at FF, 100.9 mW, 6,042.5 um2. But the grade's views check failed
three items, the model's hold for a falling ``wr_valid`` at SS, TT and FF (run
record Speed grade closure, Views), so the make ended with exit 2 and the
release's criterion of every own check passing was not met. Commit 074928a
replaces it: the grade's layout keeps the input's shortest path off the arc
that the model writer drops, and the late-change script keeps a reader that
the count shares with other logic.
