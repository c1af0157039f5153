Rainwater-PB build flow
=======================

One Makefile builds every level of the block from the committed files, from
synthesis to the hand-off views and the sign-off run. A level is chosen with
``GRADE``, and the metal-only A1 respin has targets of its own. Every build
result goes to ``build/``, which may be a link to a cache folder. Which tool
runs each step, and the tools' own settings, are in ``tools/``.

Levels
------

=======================  ============  ==========================================================
level                    ``GRADE``     built from
=======================  ============  ==========================================================
``rainwater_pb``         (empty)       the RTL, ``flow/config.mk`` and A0's constraints
``rainwater_pb_a1``      A1 targets    ECO scripts in ``eco/`` on a copy of routed A0, with the
                                       patched RTL as a build-time copy
``rainwater_pb_g12``     ``g12``       the same RTL, its own clock, constraints and synthesis,
                                       settings in ``flow/g12.mk``
``rainwater_pb_n80``     ``n80``       A0's synthesized netlist and constraints, settings in
                                       ``flow/n80.mk``
``rainwater_pb_m64``     ``m64``       its own SRAM wrapper, file list, constraints and
                                       synthesis, settings in ``flow/m64.mk``
``rainwater_pb_revb``    ``revb``      an all-layer ECO on a copy of routed A0 (``eco/revb.mk``)
                                       with the patched RTL's netlist
=======================  ============  ==========================================================

Each level's settings add to A0's, and its sign-off configuration
(``signoff/``) and views are named after it.

Stages
------

Synthesis runs at SS. Both modes' constraints are then read against the
synthesized netlist, and a query that matches nothing or an unconstrained
endpoint stops the build there. The layout runs the stock flow's stages with
the project's scripts as hooks: floorplan, macros, pins, power grid, taps,
scan stitching, spares and placement; the clock tree; the global route; the
detailed route and fill; the finish, which extracts the wires and runs the
steps after routing (every level's clock Vt ECO, and the grade's and both
derivatives' input hold step); and the GDS. Each stage starts from the
database that the stage before it saved.

A stage is redone when the content of one of its sources changes, not its
date, because a new checkout dates every file anew. Each source is stood in
for by a stamp file that holds its checksum. A change to a floorplan or
placement hook starts the layout again from the floorplan, and a change to a
clock tree, global route or finish hook restarts only its own stage.
``THREADS`` (8 unless set) pins the thread count of every layout and
sign-off step, so that runs repeat exactly.

The A1 respin and revision B are scripted stages on a copy of the routed A0
database. Their RTL changes are patches in ``eco/`` that make applies to a
copy in the build folder, so the checkout stays A0 and A0's database can
always be rebuilt from it.

Results
-------

========================================================  ========================================================
folder                                                    contents
========================================================  ========================================================
``build/flow/wq5/results/asap7/rainwater_pb/base``        A0's databases, final DEF, netlist, SPEF and GDS
                                                          (``6_final.*``)
``build/flow/wq5/results/asap7/rainwater_pb/a1``          A1's, and ``revb`` beside it for revision B
``build/flow/<grade>/results/asap7/rainwater_pb/base``    the grade's and derivatives' (``g12``, ``n80``, ``m64``)
``build/views``                                           every level's hand-off views but A1's
``build/a1/views``                                        A1's GDS, timing models, spare map and layer comparison
``build/signoff/<name>``                                  each sign-off run's reports: ``full`` (A0), ``a1``,
                                                          ``g12``, ``n80``, ``m64``, ``revb``
``views/``                                                the committed views, compared with the rebuilt ones in
                                                          every sign-off run
========================================================  ========================================================

Sign-off
--------

``make signoff`` signs off A0, then the A1 respin built on it, the speed
grade, the two derivatives and revision B. Each level first builds its views,
because the sign-off run compares the committed ones with them, then runs the
sign-off command, then the project's own checks: the floorplan check (not on
revision B, whose placement is A0's), the final layout check, the cell check,
the timing check at SS and FF, the scan flush and the four-state reset test on
the final netlist, the views check, the full-flag, SRAM gate and read-set
tests, the chain check, the reset-write and power-up tests, the reset-crossing
check and the abstract access trial. Revision B adds the WAIT_SEEN test on its final
netlist, its spare map against A0's and its layer comparison with A0. A1 runs
the ECO's equivalence proof, its flag timing and layer comparison, the two
netlist tests, the full-flag, SRAM gate, read-set, reset-write and power-up
tests and the reset-crossing check on the patched RTL,
the chain trace, the check of its delivered timing, and the final layout,
cell and timing checks on its own final layout with A0's settings and
constraints; it has no floorplan check, since its placement is A0's. Each
level runs whatever the others' verdicts, and any failure fails the make.

Both ECO routes (A1's and revision B's) check before they route that every
reserved M7 track carries its routing obstruction, found from the layer's
track grid and ``RESERVED_TRACK_STEP`` as A0's floorplan places them; A0's
routed database keeps them, and only its final DEF leaves them out.

Continuous integration
----------------------

``bash .ci/run`` is the test command. It installs ``make``, ``time`` and
``python3-yaml`` with apt, then runs
the lock, design and testbench checks with coverage and mutants
(``make function``), the reset-write test with its bad copy, the power-up
test and the reset-crossing check with its bad copies, the flow through placement with its
stops, the
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF and the floorplan and scan check, all on A0. It then runs the early
sign-off of the speed grade and both derivatives on the DEF that each placed,
the memory derivative's floorplan check, and the early sign-off of A1 and
revision B on the synthesized netlist of their patched RTL, where no taps are
judged, since CI does not build the routed A0 database that they are placed
on. Equivalence of the placed netlist runs on A0 alone, and the floorplan
check on A0 and the memory derivative alone. A step that cannot run counts as
failed. ``make ci`` runs the same script.

Commands
--------

=============================  ======================================================
command                        what it does
=============================  ======================================================
``bash .ci/run``               the test command (Continuous integration above)
``make synth``                 synthesis at SS
``make constraints``           both modes' constraints read against the synthesized
                               netlist
``make floorplan``,            the layout up to the floorplan, or through the power
``make place``                 grid, scan, spares and placement
``make cts``, ``make grt``,    the layout through the clock tree, the global route or
``make route``                 the detailed route and fill
``make gds``                   clock trees, routing, fill, the finish and the GDS,
                               each stage from the database of the one before
``make equiv``                 the placed netlist, scan chains and spares included,
                               against the RTL
``make early``                 the early sign-off run on the placed DEF
``make function``              the testbench through the sign-off command, with
                               coverage and mutants
``make full-flag``             the full-flag test on the A0 RTL, and
                               ``make a1-full-flag`` on the A1 RTL
``make sram-gate``             the SRAM clock-gate test on the A0 RTL, and
                               ``make sram-gate-faults`` on four bad copies of it,
                               each of which it must fail (the memory derivative's
                               RTL and nine bad copies with ``GRADE=m64``)
``make read-set``              the tracker's read-set test on every pattern of
                               expired flags, and ``make read-set-faults`` on two
                               bad copies, each of which it must fail
``make reset-write``           ring writes to CONTROL taken while ``rst_n`` is low
                               must read back after it, and ``make
                               reset-write-faults`` on one bad copy
``make power-up``              reads of every register from the first ring cycle
                               after power-up, from a random start state (16 seeds)
``make reset-crossings``       the reset-crossing check of the elaborated RTL, and
                               ``make reset-crossings-faults`` on four bad copies,
                               each of which it must fail
``make check-floorplan``       the floorplan and scan targets on the placed design;
                               ``make GRADE=m64 check-floorplan-faults`` abuts one
                               stack, which it must fail
``make signoff``               the hand-off views, the whole sign-off run on the final
                               A0 layout and the project's own checks of it, then the
                               A1 respin and its views, run, proof, layer comparison
                               and netlist tests, then the speed grade's views, run
                               and own checks, then the two derivatives' and
                               revision B's;
                               ``SIGNOFF_FLAGS=--release`` or
                               ``--record`` is passed to every sign-off run
``make signoff-a0``            A0's views, sign-off run and own checks alone
``make check-final``,          the own checks of the final layout: pins, tracks,
``make check-cells``,          layers, chains and spares (with the free spares
``make check-timing``          beside all spares); the SLVT share and the
                               SRAM gates; skew and the SRAM and port register
                               leads at SS and FF, and insertion, gating enables
                               and flag paths at SS; ``CHECK_DEF``, ``CHECK_SPEF``
                               and ``CHECK_DIR`` point them at another layout
``make scan``, ``make xprop``  the scan flush of every chain and the four-state reset
                               test, on the final netlist
``make GRADE=g12 ...``         any target above for the speed grade, in its own
                               folders (``make signoff-g12`` signs it off alone)
``make GRADE=n80 ...``         the same for the narrow derivative (``make
                               signoff-n80``); ``make GRADE=n80 pin-table`` prints
                               its north and south pins as the integration notes
                               list them
``make GRADE=m64 ...``         the same for the memory derivative (``make
                               signoff-m64``)
``make GRADE=revb ...``        the views, own checks and tests for revision B
                               (``make signoff-revb``), whose layout ``make
                               revb-layout`` builds from routed A0, so the layout
                               and placed-design targets above do not apply to it; ``make revb-compare`` compares its GDS with
                               A0's, ``make revb-timing`` its flag paths with A0's
                               and A1's (``make revb-flag-stages`` each full
                               flag's path stage by stage against A1's, ``make
                               revb-sinks`` the rerouted sinks' arrivals against
                               A0's), and ``make GRADE=revb wait-seen`` runs the
                               WAIT_SEEN test on its netlist (``wait-seen-faults``
                               and ``revb-layer-faults`` on bad inputs);
                               ``make revb-spares`` compares its spare map with
                               A0's, ``make revb-early`` runs its early sign-off
                               and ``make revb-picture`` draws it
``make a1-layout``             the A1 ECO on a copy of routed A0, its final report
                               and GDS; with ``GRADE`` set, the same changes tried
                               on that level's routed database
``make a1``                    A1's testbench run, ECO proof, flag timing and layer
                               comparison (``a1-function``, ``a1-equiv``,
                               ``a1-timing``, ``a1-compare`` one by one)
``make a1-signoff``            A1's sign-off run and its own checks, as in
                               ``make signoff``
``make a1-layout-checks``      ``check-final``, ``check-cells`` and ``check-timing``
                               on A1's final layout, and which A1 target stands for
                               each other own check; ``make a1-track-faults``
                               moves one M7 wire of A1 onto a reserved track, which
                               ``check-final`` must fail
``make a1-sram-gate``,         the SRAM gate, read-set, reset-write and power-up
``make a1-read-set``,          tests and the reset-crossing check on A1's patched
``make a1-reset-write``,       RTL (the read-set test with the late changes)
``make a1-power-up``,
``make a1-reset-crossings``
``make a1-early``              A1's early sign-off on its synthesized netlist
``make a1-netlist-tests``      the scan flush and reset test on the A1 netlist
``make a1-chains``             A1's chains traced on its layout against A0's view
``make a1-check-views``        A1's delivered timing checked as ``check-views``
                               checks a level's
``make unit-area``             each unit's placed cell area by floorplan region, and
                               ``make unit-cells`` each unit's synthesized cells
``make congestion``            the global route's edges over the derated and the
                               track capacity, by layer and region
``make views``                 GDS, LEF, a timing model for each corner, netlist,
                               SPEF, constraints, spare-cell map and scan chain view
                               for the chip
``make chain-view``            the scan chain view alone
``make check-chains``          the chain view against the scan flush of the same
                               netlist, and ``make check-chains-faults`` on ten bad
                               inputs, each of which it must fail
``make a1-views``              the A1 GDS, timing models, spare-cell map and layer
                               comparison; ``make a1-model-compare`` gives the
                               largest difference of A1's models from A0's, and
                               ``make a1-abstract`` shows that A1's abstract
                               equals A0's
``make check-views``           the views' own check: pins, reserved tracks and
                               their spacing, pin access, model arcs and timing,
                               and the delivered constraints
``make check-views-faults``    the views check on bad copies (eight, nine for the
                               narrow derivative), each of which it must fail;
                               ``make check-abstract-access`` places the abstract
                               in a small top and routes it: pin access, a route to
                               every signal pin and eight nets along reserved M7
                               tracks
``make copy-views``            copies the built views that are committed into
                               ``views/``
``make picture``,              the placed or the routed die as a picture in
``make routed-picture``        ``build/pictures``
``make drc-draws``             further sign-off DRC draws of A0 (``DRC_SEEDS``), and
                               ``make a1-drc-draws`` of A1
``make drc-coverage``          the windows that the sign-off run and the draws have
                               checked, and ``make a1-drc-coverage`` for A1, with
                               the windows where A1's GDS differs from A0's
=============================  ======================================================
