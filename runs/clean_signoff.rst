Sign-off from a clean checkout
==============================

``make THREADS=8 signoff`` ran in a fresh clone of commit 10a491a, with an empty build folder:
synthesis, the A0 layout to GDS, the A0 sign-off run and its own checks, then the A1 sources,
the ECO on the new A0 database, the A1 layout, the A1 sign-off run, the ECO's proof, timing and
layer comparison, and the netlist tests on A1. It took about 35 minutes on 8 threads and ended
with exit 0.

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)
   42 layers compared: 0 base layers differ, 12 routing layers differ

Both record checks passed, so the main figures of the rebuilt layouts lie within 2% of
``signoff.csv``, written by the runs ``signoff_a0_hooks`` and ``signoff_a1``. Every own check
passed on A0 (floorplan and scan on the placed and final designs, SLVT share, skew, insertion
and flag paths at SS and FF, scan shift through nine chains, four-state reset) and the scan and
reset tests passed on the A1 netlist. The worst A1 flag path came out at 96.3 ps, as in
``a1_respin.rst``.

Not run here: the hand-off views (``make views``), which are not part of ``make signoff``.
