Rainwater-PB test plan
======================

The slice is checked against a cycle-accurate reference model
(``model/rwpb_slice_model.svh``). The model steps over every ``clk`` edge with
what the ports accepted there, predicts every output for the cycle that
follows, and keeps the register values that a ring read may return. One
testbench (``tb/rainwater_pb_tb.sv``, top ``rainwater_pb_tb``) drives both
clock domains at their signed-off periods, keeps the two address rules of the
interface notes and compares the ports with the model in every cycle. The
sign-off command runs its twelve runs on the RTL, on the synthesized and the
final netlists from three random starts and from all ones, and for coverage
and mutants. The testbench only uses the ports, so it runs unchanged on a
netlist.

Checks in every run
-------------------

* ``wr_ready``, ``req_ready``, ``commit_valid``, ``commit_addr``, ``rd_valid``
  and ``rd_tag`` equal the model's values after every edge. ``rd_data`` equals
  the model's for every read of a cell whose writes have committed.
* While ``rd_valid`` is low, ``rd_data`` and ``rd_tag`` keep the values of the
  last read, from the first read after each main reset.
* The ready flops are low while their domain's reset pin is low.
* Every ring frame leaves one ring cycle after it is taken, passed on or
  answered as the specification gives.
* A register read must match one snapshot of the model within the window that
  the interface notes allow. All fields of one read must come from the same
  snapshot. The counters and sticky bits are compared one cycle behind the
  flags, because the register block counts registered events.
* Each run ends by draining, so every accepted read has returned and every
  write has committed, and it fails if the case it was written for did not
  occur.

Runs
----

Each run is ``+test=NAME +seed=N`` in ``design.json``.

================  ========  =================================================  ======================================
test              seeds     stimulus                                           must reach
================  ========  =================================================  ======================================
``workload``      1         256 cells preloaded, then one write and one read   the write and read rates, the read
                            every two cycles for 4,000 cycles, with ring       latency and the power window, printed
                            reads                                              as FIGURE lines
``patterns``      2         THRESHOLD stepped between 0 and 8 under mixed      all 15 erasure patterns
                            traffic
``expiry``        3, 12     back-to-back reads against write bursts at         a read waiting with three banks
                            THRESHOLD 0 to 4                                   expired
``backpressure``  4         full-rate traffic at THRESHOLD 8, 2, 0 and 255,    both ready flops low, WAITS past
                            then 6,000 cycles of waits at THRESHOLD 0          4,096
``ring``          5         CONTROL written and read back, writes to the       400 frames out
                            counters, STATUS set and cleared, writes in
                            consecutive ring cycles, frames for other slices,
                            random back-to-back frames
``resets``        6, 11     each reset alone and both together in traffic, a   six accesses on each link and six
                            long ``rst_n`` under ring reads, CONTROL and       frames in the first cycle after a
                            STATUS writes with a reset at every offset around  reset
                            their crossing, ``test_mode``
``same_address``  7         two or three writes to one cell 0 to 4 cycles      no case of its own
                            apart, then reads of it, and reads beside writes
                            to other cells
``random``        8, 9, 10  30 random spans of traffic, THRESHOLD changes,     no case of its own
                            resets of either domain, clears and ring traffic
================  ========  =================================================  ======================================

Own tests
---------

The sign-off command does not measure these, so the Makefile runs them in the
simulator and judges them by the PASS or FAIL line that each prints.

======================  ======================================  ===========================  ============================================
target                  test                                    design                       checks
======================  ======================================  ===========================  ============================================
``scan``                ``tests/scan/scan_shift_tb.sv``         final A0 netlist             every chain is flushed
``xprop``               ``tests/xprop/reset_xprop_tb.sv``       final A0 netlist, from X     no control output unknown after both resets
``full-flag``           ``tests/full_flag/full_flag_tb.sv``     A0 RTL                       ports, bank choice, full flags and STATUS
                                                                                             against the model, with full banks
``a1-full-flag``        its patched copy                        A1 RTL (``build/a1/src``)    the same, with full banks unreadable
``sram-gate``           ``tests/sram_gate/sram_gate_tb.sv``     A0 RTL                       each macro's clock against its ``ce_in``,
                                                                                             through resets, shift and capture
``read-set``            ``tests/read_set/read_set_tb.sv``       A0 tracker RTL               read issue, wait and read set for all 64
                                                                                             expired-flag patterns at every pair pointer
``reset-write``         ``tests/reset_write/``                  A0 RTL                       CONTROL writes taken while ``rst_n`` is low
                                                                                             read back after it; writes 40 ring cycles
                                                                                             before ``rst_n`` are undone; every response;
                                                                                             the ring copy loads only at a refresh or in
                                                                                             ring reset
``power-up``            ``tests/power_up/``                     A0 RTL, random start, 16     every register read from the first ring
                                                                seeds                        cycle returns its reset value: both resets
                                                                                             short, either long, resets in succession
``reset-crossings``     ``scripts/reset_crossings.py``          A0 RTL, elaborated           no reset that asserts at once reaches the
                                                                                             enable, data or clock gate of a register
                                                                                             without reset that keeps its value
``a1-netlist-tests``    ``scan`` and ``xprop``                  final A1 netlist             as for A0
======================  ======================================  ===========================  ============================================

Each of the last three failed on the RTL before the register block's reset
change (run record Reset faults and the hand-off abstract), and
``make reset-crossings-faults`` plants four faults that the check must name,
and ``make reset-write-faults`` a ring copy that loads in every ring cycle (the
one control mutant that the sign-off run left alive, the ring side's clean
reset stuck asserted), which the reset-write test must fail.

Forced internal state
---------------------

A full flag cannot be set from the ports with this bank choice (see the
specification, Age timer and flags), so FULL, FULL_SEEN and late change 1 are
never exercised by the main testbench. The full-flag test reaches them by
forcing the tracker's ``bank_drain`` bit of chosen banks low from an idle
start. Those banks take a piece of every write until the credits run out,
and the tracker then raises their full flags itself. The test tells the model
which drains are held back (``held_back``), so the model follows the queues,
timers and commits exactly.

We do not force ``full_q`` directly. It is the top bit of the occupancy code,
so a forced flag makes the tracker count five entries that the bank does not
hold. The bank is then drained with an empty queue, its head runs past its
tail, the commit counts rise past ``WQ_DEPTH`` and the tracker's own
assertions fail.

The test fills each bank alone, then banks 1, 2 and 5 and banks 0, 1 and 3
together, keeps them full for ten ring cycles and reads STATUS before letting
them go under traffic. In A0 the three full banks leave six readable, and
some read takes a full bank. In A1 they leave three readable, so the head read
waits until they drain, and no full bank is ever read.

The main testbench may not reach inside the design, and the sign-off command
cannot take this test as an ``[[extra_bench]]``. Its mutant runs build every
testbench against the flattened design, where ``dut.u_tracker`` does not
exist, and an extra testbench would neither run on netlists nor count at a
release.

SRAM clock gates
----------------

Each of the twelve macros is clocked through its own gate in ``rwpb_sram``,
whose enable is the bank's command flop that also drives the macro's ``ce_in``
(specification, SRAM clocks). The main testbench sees only the ports, and a
macro that takes an extra edge while idle changes nothing there, so the SRAM
gate test (``make sram-gate``) watches the macros inside the design. It runs
the RTL with the macro model and probes the clock, ``ce_in`` and data pins of
``g_bank[b].u_bank.u_sram0.u_macro`` and ``u_sram1.u_macro``. The pins are
sampled just before each ``clk`` edge, and every cycle is judged 1 ps after
``clk`` falls.

The test checks the following in every cycle and for every macro:

* The macro clock rises at exactly the ``clk`` edges at which ``ce_in`` is
  high, or at every edge while ``scan_en`` is high, and at no other. It rises
  at most once a cycle, only at the time of the ``clk`` rise, and is low
  whenever ``clk`` is low.
* From the first edge with ``rst_n`` low until the macro's first operation
  after the release, it gets no edge. At that first edge of reset only an
  operation commanded before the reset may clock it. Every macro's first
  operation after each reset must be clocked.
* A read at the macro returns the row last written at its pins, and
  ``rd_data`` returns the cell last committed. Cells are read only after their
  commits and written only after their read data, as the interface's address
  rules require.

================================  ==========================================================
phase                             stimulus
================================  ==========================================================
power-up                          ``rst_n`` low for 43 edges, then writes to both halves
functional                        400 cycles of mixed traffic, 200 with every cell in
                                  macro 0, 200 in macro 1 and 300 with the halves in turn
reset while idle                  4 cycles after a drain
reset in traffic                  5 cycles with operations in flight
test mode                         ``test_mode`` high and ``scan_en`` low, 500 cycles
scan                              30 shift bursts of 8 to 12 cycles under traffic, with 1
                                  to 3 capture cycles between them
reset after scan                  4 cycles in test mode (synchronizer bypassed), then
                                  traffic in test mode and out of it
================================  ==========================================================

In the scan phase only the gates are judged. Shift loads every gated register,
and the macros' contents are undefined after it, so the test forgets every cell
at the reset that follows. The run fails unless it reaches all four resets
with twelve clocked first operations each, macro edges and gated cycles in
every mode, write then read, read then write and two reads on every macro, a
read of macro 0 followed by macro 1 in every bank, and 1,000 reads checked at
``rd_data`` and at the macros.

At power-up the reset synchronizer and the command flops start unknown, and
the internal reset clears the command flops only at the second edge. Each gate
therefore passes an unknown value at the first two edges. No macro clock rises
to 1 there. The test counts those edges and fails an unknown macro clock or
``ce_in`` at any later edge.

The changed RTL passes in under a second of run time:

===========  ========  =============  =============
mode         cycles    macro edges    gated cycles
===========  ========  =============  =============
functional   1,933     10,774         12,398
test mode    745       4,240          4,700
scan shift   300       3,600          0
capture      129       570            978
===========  ========  =============  =============

==========================  ============  ==================  ======================
reset                       gated edges   first operations    operations from
                                          clocked             before the reset
==========================  ============  ==================  ======================
power-up                    714           12 of 12            0
mid-run, idle               270           12 of 12            0
mid-run, in traffic         129           12 of 12            6
after scan, in test mode    246           12 of 12            0
==========================  ============  ==================  ======================

The macros saw 2,408 writes followed by a read, 2,442 reads followed by a
write and 2,529 reads on consecutive edges (at least 156, 157 and 160 on every
macro), and 1,350 reads of macro 0 followed by macro 1 (at least 192 in every
bank). 2,292 reads were checked at ``rd_data`` and 9,184 at the macros. The
same checks pass with the simulator's seeds 2 to 7.

Bad copies
~~~~~~~~~~

``make sram-gate-faults`` copies the RTL into the build folder, plants one
fault in each copy with sed, and runs the test on it. It prints ``caught`` or
``not caught`` for each, and fails if any copy passes or if a sed changes
nothing. Every fault was caught:

====================  ==============================================  ===============================================
fault                 change                                          first mismatch
====================  ==============================================  ===============================================
``enable_high``       the gate's enable tied to 1                     a macro clocked to 1 at the first edge of the
                                                                      power-up reset
``choice_enable``     the enable taken from the bank choice           bank 0 macro 1 clocked while idle, cycle 61
                      (``(read | drain)`` and address bit 8),
                      ahead of the command flop
``ungated``           the macro clocked from ``clk``, past its gate   a macro clocked to 1 at the first edge of the
                                                                      power-up reset
``test_enable_low``   the gate's test enable tied to 0                bank 0 macro 0 missed the edge in shift, cycle
                                                                      2,235
====================  ==============================================  ===============================================

Each faulty run stopped at the test's limit of 20 mismatches.

A0 and A1
---------

A1 is checked with patched copies of the model and of both testbenches,
which ``make a1-source`` writes into ``build/a1/src`` from
``eco/a1_bench.patch``.

* The model treats a full bank as unreadable and keeps WAIT_SEEN as a third
  sticky bit.
* The ring run also checks WAIT_SEEN: clear after reset, set by the waits,
  cleared alone by its own mask bit. It then clears EXPIRED_SEEN and
  WAIT_SEEN six times and reads STATUS in every ring cycle while the first
  waits set them again, so that a WAIT_SEEN captured at the wrong time shows
  against the other fields of the same read.
* The full-flag test expects no full bank in the read set.

=====================================  =========================  ===========================
check                                  A0                         A1
=====================================  =========================  ===========================
twelve runs on the RTL and netlists    ``rainwater_pb.toml``      ``rainwater_pb_a1.toml``
coverage and mutants                   the same                   the same, patched RTL
full-flag test                         ``make full-flag``         ``make a1-full-flag``
SRAM gate and read-set tests           ``make sram-gate``,        ``make a1-sram-gate``,
                                       ``make read-set``          ``make a1-read-set``
reset tests and reset crossings        ``make reset-write``,      ``make a1-reset-write``,
                                       ``power-up``,              ``a1-power-up``,
                                       ``reset-crossings``        ``a1-reset-crossings``
scan and reset tests on the netlist    ``make scan xprop``        ``make a1-netlist-tests``
final layout, cells, clock timing      ``make check-final``,      ``make a1-layout-checks``
                                       ``check-cells``,
                                       ``check-timing``
=====================================  =========================  ===========================

A1's read-set test runs with the late changes, as revision B's does (Read set).
``make a1-layout-checks`` runs A0's final layout, cell and timing checks on A1's
final DEF and parasitics. ``make a1-track-faults`` moves one vertical M7
segment of a signal net in a copy of A1's final DEF onto the nearest reserved
track; the final layout check must fail on the reserved-track rule and on no
other.

The change scripts are judged by the equivalence check of the patched
layout against the patched RTL (``make a1-equiv``; ``make GRADE=g12 a1-equiv``
for the trial on the grade). On the grade's first layout it ended without a
proof where the change-1 script had moved a gate that synthesis shared
between the readable count and EXPIRED_SEEN; the script now copies such a
gate from a spare for the readers outside the count, and the check passes (run
record Speed grade closure, Late changes on the grade). The trial on the grade
is proven, not simulated.

Narrow derivative
-----------------

The derivative has A0's synthesized netlist, so its RTL tests are A0's. Its
own sign-off run repeats the twelve runs, coverage and mutants on that RTL and
runs the bench on its routed netlist, and ``make GRADE=n80 signoff-level``
runs the scan and reset tests on its final netlist with A0's testbenches. Both
change scripts are tried on a copy of its routed database (``make GRADE=n80
a1-eco a1-equiv a1-layout a1-views a1-timing a1-compare``), judged by the
equivalence check against the patched RTL; like the grade's, that trial is
proven, not simulated.

Memory derivative
-----------------

The derivative's RTL differs from A0's in its SRAM wrapper alone, and the
locked testbench judges it with the project's model of the 256x64 macro
(``tb/models/fakeram_256x64.sv``). Its sign-off run repeats the twelve runs,
coverage and mutants on its own RTL, and ``make GRADE=m64 signoff-level``
runs the own tests on its RTL and final netlist, each with that model.

``make GRADE=m64 sram-gate`` watches all 24 macros. Besides A0's checks for
each macro (an edge exactly at the ``clk`` edges with ``ce_in`` high, every
edge in shift, none through reset before the first operation, the read data
of back-to-back operations at the macro and at ``rd_data``), it checks that:

* both macros of a wrapper see the same edges in every cycle and mode;
* each macro's ``ce_in``, ``we_in`` and ``addr_in`` equal the wrapper's;
* the low macro writes and reads bits 63:0 of the word and the high macro
  bits 127:64;
* each macro is clocked through its own gate: each of the 24 gate outputs is
  forced high for 50 ps in a quiet low phase, and only the macro behind it
  may see the edge.

``make GRADE=m64 sram-gate-faults`` plants nine bad wrappers, and the test
fails each: one gate's enable tied high, both enables taken from the bank
choice ahead of the command flop, the high macro on ``clk`` without its gate,
one gate's test enable tied low, the two clocks swapped, the high macro on the
low gate, both bit halves swapped, and the written or the read halves alone
swapped. The check of the command pins was seen to fail once, on a copy with
the high macro's ``addr_in[0]`` tied low, and is not among the planted
faults. The full-flag and read-set tests reach only into the tracker and run
unchanged on the derivative's RTL.

The floorplan check holds the space between the stacked macros' M4 supply
stripes, which the sign-off DRC cannot see without the macros' GDS.
``make GRADE=m64 check-floorplan-faults`` moves one upper macro down onto its
lower one, and the check fails on the stacking gap (stripes 0.048 um apart).

Scan chain view
---------------

``make check-chains`` compares each chain's length and polarity in a level's
chain view with the scan test's flush of the same final netlist, and fails on
any difference or a scan log that is missing, cut short or older than the
netlist. ``make check-chains-faults`` feeds it ten bad inputs, each caught: a
view without one flop, a view one flop short that agrees with itself, a
chain's polarity turned, no log, a log cut before its last chain, a log older
than the netlist, and four bad layouts for the tracing script (a scan input
tied low, two flops shifting into each other, an AND gate in a shift path and
a scan output taken from the middle of its chain).

Read set
--------

The speed grade's mutation run drew a fault that no run caught: the test for
three unreadable banks among banks 0 to 2 cut to two banks. No test had
applied three expired banks in one half. ``make read-set`` drives the tracker
alone and forces its expired flags, one read waiting at the head, first in
the request register and then in the buffer. Every one of the 64 patterns is
applied at every value of the pair pointer, with empty and with random
queues, 1,920 cases in all. In each cycle the read must issue exactly when
four banks are readable, read four banks and no expired one, and wait
otherwise. ``make read-set-faults`` plants the cut on ``low_three`` and on
``high_three``; the test fails both (30 mismatches each, the first on
patterns 000111 and 111000). The flags are forced, not reached through the
age timer, and the choice between readable banks is not checked here.

With the late changes (``LATE_CHANGES``, which revision B's make defines) a
full bank is unreadable too, and a read that waits on full banks is let go by
clearing full flags once every timer is released. The test had never run in
that form before revision B, and it hung there at first, because nothing let
go of a read held by three full banks.

Revision B
----------

Revision B runs every own test of A0 on its final netlist or its patched RTL
(``make GRADE=revb signoff-level``), and two of its own:

* ``make GRADE=revb wait-seen`` drives the final netlist through its ports so
  that a read waits for exactly one cycle, and checks in that cycle that no
  expired or full flag, no clear pulse and no clock gate of the register
  block but the WAITS counter's is active. STATUS bit 2 must then read 1
  through the ring, stay set, read 0 after a clear from the ring, and read 1
  when a set and a clear meet in one cycle. ``make GRADE=revb
  wait-seen-faults`` runs it on A0's netlist (bit 2 stays 0) and on two copies
  with the WAIT_SEEN flop's clock moved behind the snapshot's gate and behind
  the WAITS counter's gate; it fails all three.
* ``make revb-compare`` compares revision B's GDS with A0's layer by layer,
  and ``make revb-layer-faults`` runs it on a copy with an LVT box over a
  filler and on one with a filler missing, both of which it fails.

The locked bench with A1's bench patch runs on revision B's final netlist in
the sign-off run's gate-level simulation.

Open points
-----------

* The read-data hold check fails on the RTL that loads the output register at
  every edge. It passes once the output register is clock-gated.
* The full-flag test runs outside the sign-off command, so a drawn mutant of
  the full-flag logic still survives there.
* In A0 a single full bank is left out of every read anyway, because it holds
  the most entries. Only the case with three full banks tells A0 from A1.
* The SRAM gate test runs on the RTL only, so it does not see the gates'
  placement or the early clock that the tree gives them.
* The derivative's late-change trial, like the grade's and the narrow
  derivative's, is proven, not simulated.
