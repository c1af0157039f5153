Release 1.3
===========

Release 1.3 is commit 16c4710. In a fresh clone of it, with an empty build
folder, ``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` built and signed off
A0, then the A1 respin on it, then the speed grade, then the narrow
derivative, each with its views and own checks (run ``release_1_3``, 83
minutes on 8 threads, with the CI script running beside it for the first 6).
The make ended with exit 0.

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rainwater_pb_g12: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_n80: 30 passed; not applicable: frozen, antenna, levels, faults

Each record check passed 20 of 20 items against ``runs/signoff.csv``: A0 and
A1 against the rows of run ``record_1_1``, the grade against those of run
``record_g12b`` and the derivative against those of run ``record_n80``. Each
rebuilt check passed 4 of 4, A1's now with its own timing models. Every
figure of A0, A1 and the grade equalled release 1.2's, and every figure of
the derivative equalled run ``record_n80``'s; its final DEF has the same
checksum as that run's.

=====================  ===========  ===========  ===========  ============
figure                 A0           A1           grade        derivative
=====================  ===========  ===========  ===========  ============
clock                  943 ps       943 ps       833 ps       943 ps
die                    50,203 um2   50,203 um2   50,203 um2   40,161 um2
setup WNS, SS          +134.6 ps    +134.4 ps    +63.3 ps     +127.2 ps
hold WNS, FF           +16.3 ps     +14.9 ps     +10.0 ps     +1.8 ps
throughput each way    271.5 Gb/s   271.5 Gb/s   307.3 Gb/s   271.5 Gb/s
power, workload run    88.3 mW      88.3 mW      100.85 mW    88.86 mW
cell area              6,037.4 um2  6,037.4 um2  6,031.5 um2  6,047.9 um2
synthesized cells      25,193       25,180       25,168       25,193
=====================  ===========  ===========  ===========  ============

Own checks, all passing. A0: floorplan 52 of 52, final layout 50 of 50, cells
2 of 2, timing 4 of 4 at SS and 1 of 1 at FF, scan flush, reset test, views 30
of 30, full-flag, SRAM gate and read-set tests. A1: ECO equivalent, flag paths
through the added nets 287.8 ps, 0 base layers differ, scan and reset tests,
full-flag test. Grade: floorplan 53 of 53 (with the new count of pins by
edge), final layout 51 of 51, cells 2 of 2, timing 4 of 4 and 1 of 1, scan,
reset, views 31 of 31, full-flag, SRAM gate and read-set tests. Derivative:
the same list, floorplan 53 of 53, final layout 51 of 51, views 31 of 31.

The mutation run of the grade left its one survivor (``low_three``), which the
sign-off bench cannot reach and ``make read-set`` catches; the derivative's
left none. The release run does not run the late-change trials of the grade
and the derivative; they ran on the same layouts (run records Speed grade
closure and Narrow derivative closure).

The CI script (``bash .ci/run``, in a fresh clone of commit 16c4710, with an
empty ``HOME``) passed all five of its steps.
