Release 1.6
===========

Release 1.6 is commit e3421e4. In a fresh clone of it beside the project's
other folders, with an empty build folder, ``make THREADS=8
SIGNOFF_FLAGS=--release signoff`` built and signed off A0, then the A1 respin
on it, then the speed grade, the narrow derivative, the memory derivative and
revision B, each with its views and own checks (run ``release_1_6``,
141 minutes on 8 threads, with A1 DRC draws running beside it for the
first 68). The make ended with exit 0.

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
lock check passed on every level. The final DEF of every level has the
checksum of the layout that its record run signed off, so every layout and
figure of release 1.5 stands.

A first attempt from a clone in the cache folder was stopped after A1's
sign-off run: with no lock folder beside that clone, the lock check read
"not applicable" (A0's run read 29 passed; the log of that attempt was not
kept, as the second run wrote over it). The run was started again from a clone beside
the project's other folders, where the lock is compared.

What the release adds
---------------------

* A1's sign-off runs the final layout, cell and timing checks of the other
  levels on A1's own final DEF and parasitics (``make a1-layout-checks``), and
  the SRAM gate and read-set tests on A1's patched RTL. Its figures are in run
  record A1 respin on the clock-gated A0, Own checks of A1's layout, and in
  the README's A1 column.
* The final layout check reports the free spares beside all spares.
* Both ECO routes check before they route that every reserved M7 track
  carries its obstruction (``FLW-0968``: 1,384 of 4,150 tracks). A0's routed
  database already kept them, so A1 and revision B rebuilt to the same final
  DEFs.
* A1's DRC coverage lists the windows where A1's GDS differs from A0's (run
  record DRC coverage, A1).

Own checks
----------

All passing. A0: floorplan 52 of 52, final layout 50 of 50, cells 2 of 2,
timing 6 of 6 at SS and 3 of 3 at FF, scan flush, reset test, views 38 of 38,
full-flag, SRAM gate and read-set tests, chains 22 of 22. A1: ECO equivalent,
0 base layers differ, scan and reset tests, full-flag, SRAM gate and read-set
tests on the patched RTL, chains 22 of 22 on A1's own chain view, which equals
A0's, views 38
of 38, and on its own layout final layout 50 of 50, cells 2 of 2, timing 6 of
6 at SS and 3 of 3 at FF (the floorplan check does not apply, as its
placement is A0's). Grade and narrow derivative: the same list as A0, floorplan 53 of 53, final
layout 51 of 51, views 39 of 39. Memory derivative: floorplan 66 of 66, final
layout 64 of 64, cells 2 of 2, timing 6 of 6 and 3 of 3, scan, reset, views 39
of 39, full-flag, SRAM gate, read-set, chains 22 of 22. Revision B: final
layout 50 of 50, cells 2 of 2, timing 6 of 6 and 3 of 3, scan, reset, views 40
of 40, full-flag, SRAM gate and read-set tests, chains 22 of 22, the WAIT_SEEN
test, its spare map equal to A0's (1,690 spares), and its layer comparison with
9 base layers that differ, none outside the changed cells. The rebuilt check
passed 5 of 5 on A0, the grade and both derivatives, 4 of 4 on A1 and 6 of 6
on revision B; both frozen checks passed against A0's routed layout. No
check printed ``FAIL`` in the whole log.

After the release run, ``make a1-track-faults`` in the same checkout moved
the M7 segment of net ``_00034_`` onto the reserved track at x 69.904 um in a
copy of A1's final DEF, and the final layout check failed on ``reserved
tracks, signals`` (2 of 52,040 pieces) and on no other rule.

A1's own figures
----------------

=====================================  =====================================
figure                                 A1, run ``release_1_6``
=====================================  =====================================
setup at SS, ``func`` / ``shift``      +134.4 ps / +4.98 ns
hold at SS / FF                        +44.5 / +14.9 ps (both modes)
static IR drop, VDD / VSS              0.86 / 0.93%
``clk`` skew at SS / FF                25.9 / 20.8 ps
``clk`` insertion, gating enables, SS  295.2 ps, 163.7 ps
flag paths at SS                       273.1 ps
SLVT share                             2.4% of 33,333 cells
M7 signal pieces on reserved tracks    0 of 52,040
spares, all / free                     3.11% / 3.08% of cells, 19.170 um
=====================================  =====================================

The A1 DRC draws for release 1.6 (seeds 1 to 11) ran on the main build's A1
layout, whose final DEF has the same checksum; the release run's A1 sign-off
draw checked the same windows as release 1.5's (102 as the coverage script
places them).
