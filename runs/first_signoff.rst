First whole sign-off run of A0
==============================

The routed A0 layout of ``clock_tree_and_route.rst`` (depth 5, commit 5dc52ad) went through
``make signoff``: the sign-off command in both modes at SS, TT and FF with every check, then the
project's own checks of the placed and final designs and the two netlist simulations.

The first run failed on one item only:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rainwater_pb: run once with --record, and commit it

A second run with ``--record`` wrote the main figures to ``runs/signoff.csv`` and ended in
``SIGNOFF PASS rainwater_pb: 28 passed``. Its report lines are in ``signoff_report.txt``.

================================  ===========================  =============================
target                            limit                        A0, routed
================================  ===========================  =============================
setup at SS, ``func``             slack >= 0                   +135.2 ps
hold at SS and FF, both modes     slack >= 0                   +1.3 ps (FF), +15.5 ps (SS)
tracker flag paths at SS          >= 120 ps                    144.3 ps, the loop 164.6 ps
``clk`` skew (own check)          30 ps                        23.2 ps (SS), 20.6 ps (FF)
``clk`` insertion (own check)     under 300 ps                 284.6 ps (SS)
static IR drop                    <= 3% per rail               1.58%
SLVT share (own check)            <= 28% of cells              0.7% of 39,750
spare cells (own check)           >= 3% of cell area           3.16%, every type within 8.1 um
router and DRC deck               no marker                    0 (45,339 stock markers)
die, core                                                      50,203 um2, 48,258 um2
cells                                                          28,482 synthesized, 39,953
                                                               placed with taps
================================  ===========================  =============================

The own checks were the floorplan check on the placed design (49 items) and on the final
design (47 items, pin edges, layers, reserved M7 tracks, chains and spares), the SLVT share, the
timing check at SS and FF, the scan shift test through all nine chains and the four-state reset
test. All passed.

Hold at FF has only 1.3 ps to spare. The layout repairs hold with a 10 ps margin on its own
estimate, which sign-off's extraction eats almost whole. A change to the layout should raise
that margin rather than count on it.

Every figure that passes through an SRAM rests on its typical-only model with the 10% derate
and is an estimate. The DRC deck ran on 103 of the die's 513 windows.

The GDS was merged by the stock flow from the final DEF, with the LEF paths of the layer
file counted from the DEF's folder. The ASAP7 layer file puts the pins on datatype 251 and
their labels on datatype 2 (1,052 on M4, 144 on M5, 24 supply pins on M9), so the copy from
datatype 16 to 20 that sky130 needs does not apply here.

``make signoff`` was then run again from a clean clone of the repository, synthesis included.
It rebuilt the same layout (every own-check figure equal), passed the record check with all
20 figures within 2% and ended in ``SIGNOFF PASS rainwater_pb: 29 passed``, with every own
check passing.

Not run here: the A1 configuration.
