Own checks of the final design seen failing
===========================================

The sign-off command does not measure the SLVT share, the spare cells, the pin edges, the
reserved M7 tracks, the clock skew and insertion targets, the tracker flag paths or the scan
chains, so ``make signoff`` runs the project's own checks for them after it. Each was run once
on a broken copy of the final design or netlist, made outside the repository, to see it fail.
Nothing of the copies is kept.

=====================  =====================================================  =====================================================
check                  broken input                                           result
=====================  =====================================================  =====================================================
``check-cells``        every RVT cell of the final DEF turned SLVT            ``FAIL SLVT share: 96.9% of 39750 cells, target at
                                                                              most 28%``, exit 1
``check-timing``       every LVT and SLVT cell of the final DEF turned RVT,   ``FAIL clk skew: 37.3 ps``, ``FAIL clk insertion:
                       read with the same parasitics                          365.2 ps``, ``FAIL flag paths: worst 6.5 ps, from
                                                                              u_tracker.full_q[0]``, exit 1
``check-final``        the layout built again without the reserved track      ``FAIL reserved tracks, signals: 15359 of 45051 M7
                       obstructions (``POST_TAPCELL_TCL`` left empty)         signal pieces on reserved tracks``, exit 1
``scan``               the SI pin of the first scan flop in the final         ``chain 1: no shift of up to 2000 flops reproduces
                       netlist tied low                                       scan_in``, ``SCAN FAIL``
``xprop``              the D pin of the ``rd_valid`` flop fed from an SRAM    ``cycle 0: unknown control output ... rd_valid=x``,
                       read bit, which is unknown while the SRAM is idle      ``XPROP FAIL``
=====================  =====================================================  =====================================================

A first broken netlist for ``xprop`` tied the asynchronous reset of ``wr_ready`` high. The test
still passed, and rightly so: the flop's D input comes from logic that the synchronized reset
clears, so the output is known one edge after the reset. The fault above was used instead.

The simulator exits 0 when a testbench finishes, whatever it printed, so make judges both
netlist tests by their ``SCAN PASS`` and ``XPROP PASS`` lines.

The floorplan check also failed on the first final design for a reason of its own: it stopped
with an error at the first routed wire, because OpenROAD's Tcl gives ``dbWire`` no shape list.
The signal layer and reserved track items now read the wires with the wire decoder, and the
final design is judged with ``FINAL=1``, which leaves the utilization target and the routing
obstructions to the placed design.
