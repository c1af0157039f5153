Release 1.4
===========

Release 1.4 is commit d410acc. In a fresh clone of it, with an empty build
folder, ``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` built and signed off
A0, then the A1 respin on it, then the speed grade, the narrow derivative and
the memory derivative, each with its views and own checks (run
``release_1_4``, 107 minutes on 8 threads, with further DRC draws of the
memory derivative running beside it for the first 50). The make ended with
exit 0.

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rainwater_pb_g12: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_n80: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_m64: 30 passed; not applicable: frozen, antenna, levels, faults

Each record check passed 20 of 20 items against ``runs/signoff.csv``: A0 and
A1 against the rows of run ``record_1_1``, the grade against those of run
``record_g12b``, the narrow derivative against those of run ``record_n80`` and
the memory derivative against those of run ``record_m64``. Each rebuilt check
passed 5 of 5 (4 of 4 for A1, which has no abstract or chain view of its own),
the chain views among them. Every figure of A0, A1, the grade and the narrow
derivative equalled release 1.3's, and every figure of the memory derivative
equalled run ``record_m64``'s; its final DEF has the same checksum as that
run's.

=====================  ===========  ===========  ===========  ===========  ===========
figure                 A0           A1           grade        narrow       memory
=====================  ===========  ===========  ===========  ===========  ===========
clock                  943 ps       943 ps       833 ps       943 ps       943 ps
die                    50,203 um2   50,203 um2   50,203 um2   40,161 um2   50,203 um2
setup WNS, SS          +134.6 ps    +134.4 ps    +63.3 ps     +127.2 ps    +138.5 ps
hold WNS, FF           +16.3 ps     +14.9 ps     +10.0 ps     +1.8 ps      +1.2 ps
throughput each way    271.5 Gb/s   271.5 Gb/s   307.3 Gb/s   271.5 Gb/s   271.5 Gb/s
power, workload run    88.3 mW      88.3 mW      100.85 mW    88.86 mW     153.55 mW
cell area              6,037.4 um2  6,037.4 um2  6,031.5 um2  6,047.9 um2  6,048.7 um2
synthesized cells      25,193       25,180       25,168       25,193       25,164
=====================  ===========  ===========  ===========  ===========  ===========

Own checks, all passing. A0: floorplan 52 of 52, final layout 50 of 50, cells
2 of 2, timing 6 of 6 at SS (with the new SRAM and port-register leads) and
3 of 3 at FF, scan flush, reset test, views 30 of 30, full-flag, SRAM gate and
read-set tests, chains 22 of 22. A1: ECO equivalent, 0 base layers differ,
scan and reset tests, full-flag test, chains traced equal to A0's view. Grade
and narrow derivative: the same list as A0, views 31 of 31. Memory
derivative: floorplan 66 of 66 (stacking gap on all twelve stacks), final
layout 64 of 64, cells 2 of 2, timing 6 of 6 and 3 of 3, scan, reset, views
31 of 31, full-flag, SRAM gate (24 macros), read-set, chains 22 of 22.

The release run does not run the late-change trials of the grade and the
derivatives; they ran on the same layouts (run records Speed grade closure,
Narrow derivative closure and Memory derivative closure).

The CI script (``bash .ci/run``, in a fresh clone of commit d2577f6, whose
code equals the release commit's, with an empty ``HOME``) passed all ten of
its steps in 13 minutes, the early sign-off of every level among them.
