Release 1.5
===========

Release 1.5 is commit 31b8243. In a fresh clone of it, with an empty build
folder, ``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` built and signed off
A0, then the A1 respin on it, then the speed grade, the narrow derivative, the
memory derivative and revision B, each with its views and own checks (run
``release_1_5``, 148 minutes on 8 threads, with DRC draws and the derivatives'
late-change trials running beside it for the first 80). The make ended with
exit 0.

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rainwater_pb_g12: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_n80: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_m64: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_revb: 31 passed; not applicable: antenna, levels, faults

Each record check passed 20 of 20 items against ``runs/signoff.csv``: A0 and
A1 against the rows of run ``record_1_1``, the grade against those of run
``record_g12b``, the derivatives against those of runs ``record_n80_h1`` and
``record_m64_h1``, and revision B against those of run ``record_revb``. The
rebuilt check passed 5 of 5 on A0, the grade and both derivatives, 4 of 4 on
A1 and 6 of 6 on revision B (with its layer comparison). Revision B's frozen
check passed 4 of 4 against A0's routed layout, as A1's did. The final DEF of
every level has the checksum of the layout that its record run signed off.

=====================  ===========  ===========  ===========  ===========  ===========  ===========
figure                 A0           A1           grade        narrow       memory       revision B
=====================  ===========  ===========  ===========  ===========  ===========  ===========
clock                  943 ps       943 ps       833 ps       943 ps       943 ps       943 ps
die                    50,203 um2   50,203 um2   50,203 um2   40,161 um2   50,203 um2   50,203 um2
setup WNS, SS          +134.6 ps    +134.4 ps    +63.3 ps     +127.2 ps    +138.5 ps    +133.7 ps
hold WNS, FF           +16.3 ps     +14.9 ps     +10.0 ps     +12.5 ps     +11.0 ps     +15.8 ps
views, hold at FF      +14.34 ps    +14.34 ps    +11.40 ps    +11.68 ps    +12.48 ps    +14.34 ps
throughput each way    271.5 Gb/s   271.5 Gb/s   307.3 Gb/s   271.5 Gb/s   271.5 Gb/s   271.5 Gb/s
power, workload run    88.3 mW      88.3 mW      100.85 mW    88.86 mW     153.56 mW    88.30 mW
cell area              6,037.4 um2  6,037.4 um2  6,031.5 um2  6,048.5 um2  6,057.3 um2  6,039.4 um2
synthesized cells      25,193       25,180       25,168       25,193       25,164       25,180
=====================  ===========  ===========  ===========  ===========  ===========  ===========

A0, A1 and the grade equal release 1.4. The two derivatives carry the input
hold step (run record Input hold of the two derivatives): hold at FF rose
from +1.8 to +12.5 ps and from +1.2 to +11.0 ps, and the views that release
1.4 delivered with +0.85 and -2.23 ps now read +11.68 and +12.48 ps. The
views row is the open timer's worst hold at FF on each level's delivered
netlist, parasitics and constraints, the same in both modes; the views check
now fails on any negative figure there.

Own checks, all passing. A0: floorplan 52 of 52, final layout 50 of 50, cells
2 of 2, timing 6 of 6 at SS and 3 of 3 at FF, scan flush, reset test, views
38 of 38, full-flag, SRAM gate and read-set tests, chains 22 of 22. A1: ECO
equivalent, 0 base layers differ, scan and reset tests, full-flag test,
chains 22 of 22 traced against A0's view, views 38 of 38. Grade and narrow
derivative: the same list as A0, floorplan 53 of 53, final layout 51 of 51,
views 39 of 39. Memory derivative: floorplan 66 of 66, final layout 64 of 64,
cells 2 of 2, timing 6 of 6 and 3 of 3, scan, reset, views 39 of 39,
full-flag, SRAM gate (24 macros), read-set, chains 22 of 22. Revision B:
final layout 50 of 50 (no floorplan check, since its placement is A0's),
cells 2 of 2, timing 6 of 6 and 3 of 3, scan, reset, views 40 of 40,
full-flag, SRAM gate and read-set tests, chains 22 of 22, the WAIT_SEEN test
on its final netlist, its spare map equal to A0's, and its layer comparison
with 9 base layers that differ, none outside the changed cells.

The release run does not run the late-change trials of the grade and the
derivatives; they ran on the same layouts (run records Speed grade closure
and Input hold of the two derivatives).

The CI script (``bash .ci/run``, in a fresh clone of commit 4e7286b, whose
code equals the release commit's, with an empty ``HOME``) passed all eleven
of its steps in 14 minutes, the early sign-off of every level among them
(revision B's on the synthesized netlist of its patched RTL).

The interface notes, which the views check reads for the port list, changed
after the release commit in one sentence of prose. The views check ran again
with them on the main build's layouts, which equal the release's, and
passed: A0 38 of 38, the grade and both derivatives 39 of 39, revision B 40
of 40.
