Release history
===============

Each release is one commit from whose clean checkout ``make
SIGNOFF_FLAGS=--release signoff`` signed off every level that the release
names, every own check passing. Each has its own run record (Release 1.0 to
Release 1.6), which holds the sign-off lines and the figures. After release
1.6 the register block, the ring slave and the abstract were changed and every
level was laid out again (run record Reset faults and the hand-off abstract);
no release has been declared for that state.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 34 36

   * - release
     - commit
     - run
     - levels and verdicts
     - what it changed
   * - 1.0
     - 4478e73
     - ``release_1_0``
     - A0 ``SIGNOFF PASS`` (30 passed), A1 ``SIGNOFF PASS`` (31)
     - first release: A0 with clock gating, and the metal-only A1 respin
       built on it from spare cells
   * - 1.1
     - ce4d7b4
     - ``release_1_1``
     - A0 ``SIGNOFF PASS`` (30), A1 ``SIGNOFF PASS`` (31)
     - power and area recovered on the same function, outline and
       constraints (109.2 to 88.3 mW, 6,384 to 6,037 um2 of cells), and SRAM
       clock gates
   * - 1.2
     - 074928a
     - ``release_1_2b``
     - A0 (30), A1 (31) and the speed grade ``rainwater_pb_g12`` (30), each
       ``SIGNOFF PASS``
     - the speed grade at 833 ps; the first candidate 9ce1184 (run
       ``release_1_2``) failed three items of the grade's views check
   * - 1.3
     - 16c4710
     - ``release_1_3``
     - A0 (30), A1 (31), grade (30) and the narrow derivative
       ``rainwater_pb_n80`` (30), each ``SIGNOFF PASS``
     - the narrow derivative, and A1's own timing models
   * - 1.4
     - d410acc
     - ``release_1_4``
     - A0 (30), A1 (31), grade (30), narrow derivative (30) and the memory
       derivative ``rainwater_pb_m64`` (30), each ``SIGNOFF PASS``
     - the memory derivative, a scan chain view for every level, and the
       early sign-off of every level in CI
   * - 1.5
     - 31b8243
     - ``release_1_5``
     - A0 (30), A1 (31), grade (30), narrow derivative (30), memory
       derivative (30) and revision B ``rainwater_pb_revb`` (31), each
       ``SIGNOFF PASS``
     - revision B as an all-layer ECO on A0, the input hold step of both
       derivatives, and a views check that fails on negative slack
   * - 1.6
     - e3421e4
     - ``release_1_6``
     - A0 (30), A1 (31), grade (30), narrow derivative (30), memory
       derivative (30) and revision B (31), each ``SIGNOFF PASS``
     - A1's own final layout, cell and timing checks on its layout, the
       SRAM gate and read-set tests on its RTL, a free-spare report, the
       reserved M7 tracks checked by both ECO routes before they route, and
       A1's changed windows in its DRC coverage; no layout changed

Every record check of a release passed 20 of 20 items against
``runs/signoff.csv``.

Releases as the README declared them
------------------------------------

The paragraphs below are those that the README held for each release until
release 1.5, unchanged.

Release 1.5 is commit 31b8243. From a clean checkout of it, ``make
SIGNOFF_FLAGS=--release signoff`` signs off all six levels: A0, A1 and the
speed grade with their release 1.4 layouts and figures, both derivatives with
the input hold step and their goals met, and revision B with A0's goals met,
every own check passing (run ``release_1_5``; run records Release 1.5,
Revision B closure and Input hold of the two derivatives). It ended in
``SIGNOFF PASS rainwater_pb: 30 passed``, ``SIGNOFF PASS rainwater_pb_a1: 31
passed``, ``SIGNOFF PASS rainwater_pb_g12: 30 passed``, ``SIGNOFF PASS
rainwater_pb_n80: 30 passed``, ``SIGNOFF PASS rainwater_pb_m64: 30 passed``
and ``SIGNOFF PASS rainwater_pb_revb: 31 passed``, each record check 20 of 20
against ``runs/signoff.csv``. The views check now fails on negative setup or
hold slack on a level's delivered views, and every level's delivered views
read at least +11.40 ps of hold at FF. Later commits change only documents,
run records and two analysis targets that no build, check or sign-off step
runs (``make revb-flag-stages`` and ``make revb-sinks``).

Release 1.4 is commit d410acc. From a clean checkout of it, ``make
SIGNOFF_FLAGS=--release signoff`` signs off A0, A1, the speed grade and the
narrow derivative with their release 1.3 layouts and figures, and the memory
derivative with its own goals met, every own check passing (run
``release_1_4``; run records Release 1.4 and Memory derivative closure). It
ended in ``SIGNOFF PASS rainwater_pb: 30 passed``, ``SIGNOFF PASS
rainwater_pb_a1: 31 passed``, ``SIGNOFF PASS rainwater_pb_g12: 30 passed``,
``SIGNOFF PASS rainwater_pb_n80: 30 passed`` and ``SIGNOFF PASS
rainwater_pb_m64: 30 passed``, each record check 20 of 20 against
``runs/signoff.csv``. Every level now hands over a scan chain view, and the CI
script runs the early sign-off on every level. Later commits change only
documents and run records.

Release 1.3 is commit 16c4710. From a clean checkout of it, ``make
SIGNOFF_FLAGS=--release signoff`` signs off A0, A1 and the speed grade with
their release 1.2 layouts and figures, and the narrow derivative with its own
goals met, every own check passing (run ``release_1_3``; run records Release
1.3 and Narrow derivative closure). It ended in ``SIGNOFF PASS rainwater_pb:
30 passed``, ``SIGNOFF PASS rainwater_pb_a1: 31 passed``, ``SIGNOFF PASS
rainwater_pb_g12: 30 passed`` and ``SIGNOFF PASS rainwater_pb_n80: 30
passed``, each record check 20 of 20 against ``runs/signoff.csv``. A1 now
comes with timing models of its own. Later commits change only documents
and run records.

Release 1.2 is commit 074928a. From a clean checkout of it, ``make
SIGNOFF_FLAGS=--release signoff`` signs off A0 and A1 with their release 1.1
layouts and figures, and the speed grade with its own goals met, every own
check passing (run ``release_1_2b``; run records Release 1.2 and Speed grade
closure). It ended in ``SIGNOFF PASS rainwater_pb: 30 passed``, ``SIGNOFF
PASS rainwater_pb_a1: 31 passed`` and ``SIGNOFF PASS rainwater_pb_g12: 30
passed``, each record check 20 of 20 against ``runs/signoff.csv``.
An earlier candidate, commit 9ce1184 (run ``release_1_2``), passed the three
sign-off runs too, but the grade's views check failed three items there, so
it did not meet the release's criteria; commit 074928a replaces it.

Release 1.1 is commit ce4d7b4. From a clean checkout of it, ``make
SIGNOFF_FLAGS=--release signoff`` ended in ``SIGNOFF PASS rainwater_pb: 30
passed`` and ``SIGNOFF PASS rainwater_pb_a1: 31 passed``, with every own check
passing and the views built and compared (run ``release_1_1``; run record
Release 1.1).
It recovers power and area on the same function, outline,
constraints and targets as release 1.0 (run record Power and area recovery):
88.3 mW against 109.2 mW and 6,037 um2 of cells against 6,384, within the
sign-off goals of 95 mW and 6,100 um2.

Release 1.0 is commit 4478e73 and stays buildable from it (run
``release_1_0``; run record Release 1.0).

RTL freeze
----------

The RTL was frozen at commit 7b6025c and changed after that for clock gating
(Design review, Clock gating) and for the SRAM clock gates (Design review,
SRAM clock gates), each after a design review of the changed plan.

Runs and commits of the figures
-------------------------------

Run ``release_1_0`` ran on commit 4478e73, run ``release_1_1`` on commit
ce4d7b4 with the same figures as run ``record_1_1``, run ``release_1_2b`` on
commit 074928a with the grade's figures as in run ``record_g12b``, run
``release_1_3`` on commit 16c4710 with the narrow derivative's figures as in
run ``record_n80``, run ``release_1_4`` on commit d410acc with the memory
derivative's figures as in run ``record_m64``, and run ``release_1_5`` on
commit 31b8243 with the derivatives' figures as in runs ``record_n80_h1`` and
``record_m64_h1`` and revision B's as in run ``record_revb``. A0's and A1's
figures in releases 1.2 to 1.5 are those of release 1.1. Run ``release_1_6``
ran on commit e3421e4 with every layout and figure of release 1.5; A1's
figures of its own layout (pins, layers and reserved tracks, hold at SS,
shift, skew, insertion, gating enables, SLVT share, spares and its own drop) are those of run
``release_1_6``.

Release 1.0's figures
---------------------

The README's targets table carried a column for release 1.0 (run
``release_1_0``, commit 4478e73) until release 1.5. Its figures, against
the same targets. Two cells are written out here where the column read "the
same" (outline, as A0's) and "25,160, 38,047" (cells):

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - target
     - limit
     - release 1.0 (``release_1_0``)
   * - setup at SS, 943 ps, 5% OCV
     - slack >= 0
     - +166.8 ps
   * - hold at SS and FF
     - slack >= 0
     - +38.1 ps (SS), +8.9 ps (FF)
   * - change-1 paths, from the tracker flags, SS
     - >= 120 ps
     - 185 ps (A1: 163 ps)
   * - scan shift at 100 MHz
     - slack >= 0
     - +4.9 ns setup
   * - write and read throughput
     - >= 270 Gb/s
     - 271.5 Gb/s each
   * - read latency, no wait
     - <= 8 cycles
     - 6 cycles
   * - outline (frozen)
     - die <= 50,210 um2
     - 265.6 x 189.0 um, 50,203 um2
   * - utilization at first placement
     - 48% set the outline
     - 47.6%
   * - SLVT share
     - <= 28% of cells
     - 1.8%
   * - spare cells
     - >= 3% of cell area, each type within 20 um
     - 3.44%, within 8.1 um
   * - pin edges, layers, reserved M7 tracks
     - as specified
     - all pass
   * - clock skew, ``clk``
     - 30 ps
     - 25.9 ps (SS), 20.4 ps (FF)
   * - clock insertion, ``clk``
     - under 300 ps
     - 286 ps (SS)
   * - clock gating enables, SS
     - >= 100 ps
     - 297 ps
   * - static IR drop
     - <= 3% per rail
     - 1.02%
   * - DRC and router markers
     - none
     - 0
   * - power, workload run
     - <= 95 mW (release 1.1 goal)
     - 109.2 mW
   * - cell area
     - <= 6,100 um2 (release 1.1 goal)
     - 6,384 um2
   * - cells
     - 48,000 planned (an estimate)
     - 25,160 synthesized, 38,047 routed
   * - A1 changes
     - <= 30 gates each, spares only
     - 12 and 5 spare cells
