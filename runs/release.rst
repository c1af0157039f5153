Release 1.0
===========

Release 1.0 is commit 4478e73. In a fresh clone of it, with an empty build
folder, ``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` ran synthesis, the A0
layout to GDS, the A0 views, the A0 sign-off run with ``--release`` and every own
check of A0, then the A1 sources, the ECO on the new A0 database, the A1 layout
and views, the A1 sign-off run with ``--release``, the ECO's proof, flag timing
and layer comparison, the A1 netlist tests and the A1 full-flag test. It ended
with exit 0 in about 46 minutes on 8 threads (run ``release_1_0``).

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 31 passed; not applicable: antenna, levels, faults

The project has no pending list (no ``signoff/pending`` or ``tb/pending``), so
nothing was open at either release run.

Main figures
------------

Both ``record`` checks passed 20 of 20 items, so every main figure lies within
2% of ``runs/signoff.csv``, written by run ``record_cg``. Both ``rebuilt``
checks passed 4 of 4 items: the abstract and the three timing models built in
this run equal the committed ones in ``views/``.

=====================  =============  =============
figure                 A0             A1
=====================  =============  =============
setup WNS              +166.8 ps      +165.1 ps
hold WNS               +8.9 ps        +9.5 ps
power, workload run    109.2 mW       109.2 mW
synthesized cells      25,160         25,145
die area               50,203 um2     50,203 um2
write and read rate    271.5 Gb/s     271.5 Gb/s
read latency           6 cycles       6 cycles
=====================  =============  =============

Own checks
----------

All passed: floorplan and scan on the placed and the final design (52 and 50
items), cells (SLVT share and SRAM clocks), timing at SS and FF (skew 25.9 ps,
insertion 286.2 ps, gating enables 296.5 ps, flag paths 185.4 ps), the scan
shift through nine chains, the four-state reset test, the views check (30
items) and the full-flag test, on A0; and on A1 the equivalence proof, the flag
timing (worst flag path 163.3 ps), the layer comparison (0 base layers differ),
the scan and reset tests on the A1 netlist and the A1 full-flag test.

First attempt
-------------

The first release run (``release_first``, commit 5c6df9a) stopped at A0's
rebuilt check: ``rebuilt.built: there is no file build/views/rainwater_pb.lef``.
The view files were defined below the ``signoff-a0`` rule, and make expands a
rule's prerequisites where it reads it, so a clean checkout reached the
sign-off run without the views. Earlier runs had found them built by
``make views``. The definitions now stand ahead of the rules (commit 4478e73),
and the run was stopped and started again from a fresh clone.

Not run
-------

* ``make check-views-faults`` and the own checks' bad-input runs, which are
  demonstrations and not part of ``make signoff`` (run records Hand-off views
  of the clock-gated layout and Own checks added with clock gating).
* The continuous-integration script, which was run on its own: ``bash .ci/run``
  in a fresh clone of commit 4478e73 with an empty ``HOME`` printed
  ``5 passed, 0 failed`` (function, place, equiv, early, check-floorplan) in
  about five minutes.
* The sign-off DRC samples 103 of the die's 513 windows, as the command does
  by default.
