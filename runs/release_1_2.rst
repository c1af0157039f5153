Release 1.2
===========

Release 1.2 is commit 9ce1184. In a fresh clone of it, with an empty build
folder, ``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` built and signed off
A0, then the A1 respin on it, then the speed grade, each with its views and
own checks (run ``release_1_2``, about 65 minutes on 8 threads, with two DRC
draws of the grade running beside it on 4 threads for part of the time).

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rainwater_pb_g12: 30 passed; not applicable: frozen, antenna, levels, faults

Each record check passed 20 of 20 items against ``runs/signoff.csv``, A0 and
A1 against the rows of run ``record_1_1`` and the grade against those of run
``record_g12``, and each rebuilt check 4 of 4. Every figure of A0 and A1
equalled release 1.1's, and every figure of the grade equalled run
``record_g12``'s.

=====================  =============  =============  =============
figure                 A0             A1             grade
=====================  =============  =============  =============
clock                  943 ps         943 ps         833 ps
setup WNS, SS          +134.6 ps      +134.4 ps      +68.7 ps
hold WNS, FF           +16.3 ps       +14.9 ps       +10.7 ps
throughput each way    271.5 Gb/s     271.5 Gb/s     307.3 Gb/s
power, workload run    88.3 mW        88.3 mW        100.9 mW
cell area              6,037.4 um2    6,037.4 um2    6,042.5 um2
synthesized cells      25,193         25,180         25,168
=====================  =============  =============  =============

Own checks. A0: floorplan 52 of 52, final layout 50 of 50, cells 2 of 2,
timing 4 of 4 at SS and 1 of 1 at FF, scan flush, reset test, views 30 of 30,
full-flag, SRAM gate and read-set tests. A1: ECO equivalent, flag paths
through the added nets 287.8 ps, 0 base layers differ, scan and reset tests,
full-flag test. Grade: floorplan 52 of 52 (pins on A0's places), final
layout 50 of 50, cells 2 of 2, timing 4 of 4 at SS and 1 of 1 at FF (skew
25.6 and 23.9 ps, insertion 292.1 ps, gating 128.3 ps, flag paths
207.8 ps), scan flush, reset test, full-flag, SRAM gate and read-set tests,
and the views check with 28 of 31 items.

The grade's views check **failed** three items, the model's hold for a falling
``wr_valid`` at SS, TT and FF (run record Speed grade closure, Views), so the
make ended with exit 2. The mutation run of the grade's sign-off again left
its one survivor (``low_three``), which the sign-off bench cannot reach and
``make read-set`` catches.

The CI script (``bash .ci/run``, in a fresh clone of commit a6687e1, which
differs from 9ce1184 only in documents and run records, with an empty
``HOME``) passed all five of its steps in about 5 minutes.
