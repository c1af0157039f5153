Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below has
a concrete failing case. The plan was then fixed as the table says. Later
changes to the architecture were reviewed the same way (see Changed plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A read that must wait while ``req_ready`` (a flop) is still high lets the next read in with no place to go, so one tag never returns
     - high
     - two-entry request buffer, ``req_ready`` registered from the held count, bypass when the buffer is empty
     - bench run ``test=expiry``: back-to-back reads while three or more banks expire, every tag returns once and in order
   * - DR-2
     - ``rst_n`` falls 300 ps after an edge with ``wr_valid`` high; a synchronous ``wr_ready`` stays high to the next edge and the cell is dropped
     - high
     - ready flops cleared asynchronously by their domain's reset, outside the scan chains
     - bench run ``test=resets``: each reset asserted mid-cycle with valid high; assertion that no transfer is accepted in reset
   * - DR-3
     - Late change 1 costs two spare stages and up to 28 um of wire each way, about 95 to 115 ps, against the 60 ps first kept
     - high
     - at least 120 ps of loop slack at SS on the routed database, six spare groups within 5 um of the flags, full flags kept through synthesis
     - loop slack in the A0 timing record; trial of change 1 on a copy of routed A0
   * - DR-4
     - Multi-cut M6 to M8 power stacks land on M7 as wide shapes and break about 17% of the reserved tracks
     - high
     - M8 straps over M6 straps, single-cut stacks on unreserved tracks, supply shapes counted in the check
     - floorplan check of the reserved tracks (signal and supply shapes); sign-off ir result
   * - DR-5
     - The first outline gave 45% and a 3:2 core at 48% is shorter than the 184 um macro stack
     - medium
     - core height fixed at 184 um by the macros, width from 48% utilization
     - floorplan check of utilization at the first placement
   * - DR-6
     - ``scan_en`` held constant in every mode leaves the enable and the shift paths untimed
     - medium
     - ``func`` holds ``scan_en`` and ``test_mode`` at 0, ``shift`` holds only ``test_mode`` and times ``scan_en``
     - early sign-off in both modes; full timing run in ``shift``
   * - DR-7
     - A read after the first of two writes to one address commits can mix pieces of both cells
     - medium
     - a read is sent only after every commit of its address; outcome listed in the interface notes
     - bench run ``test=same_address``; bench assertion on the address rules
   * - DR-8
     - A one-cycle wait seen by the 10 ns ring domain is caught about one time in ten
     - medium
     - the sticky WAIT_SEEN flop is a ``clk`` spare; A0 carries the clear and snapshot hooks
     - trial of change 2 on a copy of routed A0 and its bench run
   * - DR-9
     - A depth of 3 with one more register on the credit return gives 3/7 of a cell a cycle, 233 Gb/s
     - medium
     - the credit round trip is derived; the depth is chosen only among depths that sustain 270 Gb/s
     - bench run ``test=workload`` (goal on ``bench_write_gbps``)
   * - DR-10
     - The plan put the horizontal buses over the macros on M5, which is vertical; only M6 runs horizontally
     - low
     - plan text corrected
     - congestion map at the first global route

Second review of the plan
-------------------------

Two cases were found by a second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The STATUS clear crossed as a toggle reset by ``ring_rst_n``. After an odd number of clears, a ring reset alone moves the toggle and clears a sticky bit that the ring never cleared
     - high
     - the clear is a strobe flop that resets to 0 and is high for each ring cycle after a write; the main domain acts on its falling edge, and the staged mask is not reset
     - bench run ``test=resets``: ring reset alone after one and after two clears leaves a set sticky bit set
   * - R2-2
     - The ring had no ready output. A frame sent in the first ring edges after ``ring_rst_n`` rises is dropped by the synchronously reset frame register
     - high
     - ``ring_ready`` output, a flop cleared asynchronously by the ring reset; the master sends only while every slice's ``ring_ready`` is high
     - bench run ``test=resets``: ``ring_ready`` timing and a frame in its first high cycle

Changed plan
------------

The specification's changes to the plan (the ``ring_ready`` output, the
strobe crossings, the snapshot handshake, the commit-based write credit, the
request buffer's ready rule, the bank choice order and the reset behaviour)
were reviewed against the requirements by a reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - ``req_ready`` built from the held count without the request accepted at the same edge lets a third read in while two wait, and it is lost; five writes get in against four credits the same way
     - high
     - ``held_next`` and ``credit_next`` count the transfer accepted at the same edge; that path is timed against the port budget
     - bench run ``test=expiry`` (reads back to back while reads wait) and ``test=backpressure``
   * - CR-2
     - With both resets at minimum length, a strobe flop that powers up high falls after the main domain leaves reset and loads a random THRESHOLD
     - high
     - a strobe fall counts only after the main domain has seen it low since its reset; the staged value is otherwise ignored
     - bench run ``test=resets`` from random states; gate-level runs from random starts
   * - CR-3
     - A main reset during a snapshot clears the acknowledge, so a request already answered looks new and the capture races the ring's copy load
     - medium
     - the main side's acknowledge has no reset and follows the request; no capture while in reset
     - bench run ``test=resets`` (main reset in each cycle of a snapshot)
   * - CR-4
     - The A1 hooks are constant or unread and would be removed by synthesis
     - medium
     - the hook registers are marked keep and kept by the synthesis script
     - synthesis log; the hook registers in the netlist
   * - CR-5
     - The 120 ps kept for change 1 covers only the loop, while ``readable`` also feeds the bank command registers, the pattern register and ``req_ready``
     - medium
     - 120 ps is required on every path that starts at an expired or full flag
     - timing record of the routed A0 database
   * - CR-6
     - A ring reset just after a second write applies the write whose response was dropped
     - low
     - the staged value loads only while the ring domain is out of reset
     - bench run ``test=resets``
   * - CR-7
     - The interface notes and the specification differ on expiry at THRESHOLD 0, on reads after a clear and on valids in flight at a reset
     - low
     - wording aligned: expiry at timer >= THRESHOLD; a cleared bit may set again; valids high when ``rst_n`` falls complete their cycle
     - bench runs read the specification's wording
   * - CR-8
     - A reset of one slice's ring drops frames of other slices in its registers with no response
     - low
     - ``ring_rst_n`` is common to the ring; after a reset of one slice the master times out and resends
     - none: a property of the ring master
   * - CR-9
     - Hold repair at the SRAM inputs (about 58 ps at the fast corner) adds up to 1,656 buffers
     - low
     - allowed for in the cell budget; buffers in the pin channels
     - cell count of the routed A0 database

Found during verification
-------------------------

The reference model and the testbench, written from the specification, found
these weaknesses of the specification itself.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V-1
     - With a rotating pointer over single banks, a tie always leaves out two adjacent banks, so the six patterns of banks two or four apart never occur and their decoder rows are unreachable
     - high
     - the tie-break is a pair pointer that steps through the fifteen patterns
     - bench run ``test=patterns`` requires all fifteen
   * - V-2
     - A full flag is never set from the ports: a bank that holds every uncommitted cell is the fullest and is drained at the next issue (occupancy reaches 4 and never 5)
     - medium
     - none; the bank choice drains the fullest bank, and the flags are kept because late change 1 asks for them
     - listed in the specification; mutants on the flags are listed as survivors that no port reaches
   * - V-3
     - No bank goes more than 4 cycles without a drain, so the reset THRESHOLD of 8 never expires a bank
     - low
     - none; THRESHOLD 1 to 4 exercises the timer, and the reset value stays as the plan's bound
     - bench runs ``test=expiry`` at THRESHOLD 4 and below
   * - V-4
     - A read answered just after a ring reset returns a snapshot from before the reset, older than the 8 ring cycles first stated
     - low
     - the interface notes allow a snapshot from before the reset for 12 ring cycles after ``ring_ready`` rises
     - bench run ``test=resets``


Clock gating
------------

The clock-gating plan (the gated groups and their enables, the test enable, the
clock tree through the gates and the early SRAM clocks), the frozen outline and
the corrected planned size were reviewed against the requirements by a reviewer
who had no part in them and who was given only the requirements and the
changed specification.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - CG-1
     - WAITS sits behind a gate opened only by ``read_wait_q``, which reset holds low, so its
       synchronous clear never gets an edge: after a main reset in traffic COUNT_WAIT still reads
       the old count, and it stays unknown from power-up
     - high
     - the gate also opens while the main domain is in reset
     - bench register reads against the reference model after main resets; the RTL with the reset
       term removed fails the bench (see the clock-gating run record)
   * - CG-2
     - The plan gave the WAITS group 32 flops; WAITS is 16 bits, and EXPIRIES behind the same
       gate would lose the counts of cycles without a wait
     - medium
     - only the 16 WAITS flops are gated; EXPIRIES stays on the free clock
     - bench register reads of COUNT_WAIT against the model
   * - CG-3
     - An SRAM clock taken one or two levels above the leaves can land below a clock gate in a
       bank channel, where almost every flop is gated; the SRAM then misses the edges at which
       that gate is shut, and reads or writes are lost
     - medium
     - the SRAM clocks are taken only from nets above the gates, and the cell check fails an SRAM
       whose clock comes through a gate
     - cell check of the final layout; gate-level bench runs
   * - CG-4
     - Clock gating removes the write queues' multiplexers after the outline was frozen, so the
       utilization at the first placement falls below the 48% that set the outline
     - medium
     - none: the outline is frozen in the sign-off limits (``die_area_um2``); the utilization at
       the first placement is reported against it
     - floorplan check (utilization line); sign-off goal ``die_area_um2``
   * - CG-5
     - The snapshot gate's enable was only "request differs from acknowledge", and neither has a
       reset, so a long main reset captures the reset values, against the rule that the main
       domain does not capture in reset
     - low
     - the capture condition includes the main domain being out of reset
     - bench run ``test=resets`` (main reset in each cycle of a snapshot)
   * - CG-6
     - A read in the syndrome stage when ``rst_n`` falls loads the output register at the next edge
       while ``rd_valid`` is cleared, so ``rd_data`` changes without a read leaving
     - low
     - the interface notes leave ``rd_data`` and ``rd_tag`` undefined from the fall of ``rst_n``
       until the first read after it
     - bench hold check of ``rd_data`` and ``rd_tag``, restarted at each main reset
   * - CG-7
     - The reason given for leaving the port registers ungated (no room in the port budget) is
       wrong: a gate would have about 440 ps there
     - low
     - reason corrected: no logic may stand between a pin and its flop, and a gate opened by the
       ready flop alone would be open in nearly every cycle
     - none: a reason in the specification
   * - CG-8
     - The syndrome register's 920 flops and eight gates could not be derived from its stated
       contents
     - low
     - the contents are listed (the coefficients are held as eight multiples each)
     - none: a count in the specification
   * - CG-9
     - The corrected planned size gave no figure
     - low
     - the specification and README give the synthesized and placed cell counts with their run
     - README targets table

SRAM clock gates
----------------

For release 1.1 each SRAM macro is clocked through a gate of its own, enabled by
its command flop (specification, Clock gating, SRAM clocks). The changed plan was
reviewed against the requirements by a reviewer who had no part in it and who
was given only the requirements and the changed specification. The reviewer
worked the first access after reset, back-to-back accesses of one macro and of
the two macros of a bank, scan shift and capture, and ``test_mode`` through the
plan edge by edge, and found no fault in them. The faults below were found in
the budgets and the text around the change.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - SG-1
     - The early-clock budget left out the gate's own delay: the x2 gate takes 108 to 115 ps at SS
       into a macro clock pin (slew 181 to 195 ps against the macro's 227 ps limit), so a gate
       hung where the macro pin used to hang clocks the macro 38 to 75 ps late, and every SRAM
       input misses hold at FF by 17 to 36 ps
     - medium
     - the SRAM gates are the x5 cell (about 60 ps); the tree builder is asked for the lead at
       the macro pin, not at the gate (50 ps at SS), and the tree step reports each macro's lead
       at SS and FF; the sections Enables and timing and Clock tree say so. The layout reaches
       35 to 49 ps at SS, partly under the 40 to 70 ps of the changed plan, because a larger
       lead made the rest of the tree later than its 300 ps; the SRAM inputs take the rest of
       their hold from buffers (run records)
     - tree step lead report; sign-off hold at FF; hold buffers ending at SRAM inputs
       (run records)
   * - SG-2
     - A gate enable or test enable stuck at 1 changes no port value, so such a mutant survives
       the sign-off bench
     - medium
     - the rule (every macro edge in ``func`` has ``ce_in`` high, every operation gets its edge)
       is stated in the specification and checked at the twelve macro pins by an RTL test; the
       locked sign-off bench cannot see it, which stays listed as a weakness
     - ``make sram-gate`` and its fault runs ``make sram-gate-faults`` (enable tied high,
       enable from the bank choice, no gate, test enable tied low: all caught)
   * - SG-3
     - With the idle-edge unknown gone, a capture one cycle late or from the other macro returns
       stale data instead of unknown data, and the capture select was not specified
     - low
     - the select is specified (``capture_upper``, loaded at the edge of the operation); the RTL
       test checks reads followed by an idle cycle, a write to the same macro and an access of
       the other macro
     - ``make sram-gate`` (back-to-back and data checks)
   * - SG-4
     - The power basis counted the rising edge only (17.1 mW for twelve macros, not 34.5), gave
       no saving, and did not mark its figures as estimates
     - low
     - 1.345 pJ at each transition; saving about 20 mW (34.4 to 14.4 mW at five of twelve
       macros a cycle); marked as estimates
     - sign-off power check of release 1.1 (``macro_power_mw``)
   * - SG-5
     - An operation loaded before reset still clocks its macro at the first edge of reset, so
       "no edge from the first edge of reset" is wrong by one edge; the same wording was wrong
       for every gated group
     - low
     - corrected: no edge from the second edge of reset until the first operation after it
     - ``make sram-gate`` (reset in traffic: operations from before the reset allowed at the
       first edge only)
   * - SG-6
     - After a write, ``rd_out`` holds the row's previous contents, not the last read data
     - low
     - wording corrected
     - none: a statement in the specification

Speed grade
-----------

The speed grade (specification, Speed grade) was reviewed against the
requirements by a reviewer who had no part in it and who was given only the
requirements, the changed specification, the grade's locked limits and both
functional constraint files. The reviewer compared the two constraint files
line by line and found every scaled and unscaled figure as the limits give it.
The stage budget, port budgets, spare sizing, utilization, throughput at the
bench's period, latency in cycles and hold were worked and found sound. The
faults below were found. The first trial layout of the grade was run before
the section was committed.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - SGR-1
     - A0's routed slack of +135 ps leaves about +25 ps at 833 ps, so the tracker loop would
       need up to 95 ps from sizing alone to keep 120 ps for late change 1; and an RTL change
       that leaves A0's netlist unchanged cannot be made while the grade shares A0's RTL
     - high
     - the grade is synthesized at 833 ps, which A0's +135 ps did not reflect; the flag paths
       are held to the clock less 160 ps in the layout as in A0. The specification now says
       that an RTL change would have to sit behind a parameter that A0 leaves at its value
     - own timing check on the routed grade: flag paths 207.8 ps (at least 120); the loop
       by stage in the closure record
   * - SGR-2
     - Moving a gate toward its enable lengthens the branch below it, and the tree step moves
       every gate back to its flops' mean place; the SRAM gates cannot move
     - medium
     - the gates stay at their flops' mean place and the SRAM gates beside their macros; the
       enable paths are repaired with the rest at 833 ps, which left more than 100 ps
     - own timing check: worst enable 128.3 ps at SS on the routed grade
   * - SGR-3
     - The grade has A0's function, without either late change, and keeps the cell name
       ``rainwater_pb``, so a grade part and an A1 part differ at STATUS bit 2 and cannot be
       told apart by name
     - medium
     - stated in the specification and the integration notes: the grade behaves as A0; the
       late changes are a trial on a copy of the routed grade, and a grade respin would be a
       level of its own
     - none: a statement in the documents; the trial in the closure record
   * - SGR-4
     - Scaled port budgets move 44 to 54 ps of each link onto the chip's side, with the chip's
       wiring unchanged
     - medium
     - the grade's port budgets are the locked limits; the integration notes give both
       grades' budgets so the chip can check its side
     - sign-off port timing of the grade (slack check in every mode and corner)
   * - SGR-5
     - Power rises from 88.3 to up to 105 mW on A0's grid, and the drop was not worked out
     - medium
     - A0's drop was 0.93%, which scaled by 1.19 stays far under 3%
     - sign-off IR check on the grade: 1.79%
   * - SGR-6
     - The shift constraints are A0's, the functional ones source a helper script, and the
       grade's scan order differs from A0's with no chain-order view
     - low
     - the delivered constraints are written by the timer with the port reference resolved,
       so they need no helper; the shift view is written from A0's shift constraints on the
       grade's layout; no chain-order view was delivered for either level at first, and
       every level has a scan chain view since release 1.4
     - views check (each delivered SDC read and timed on the delivered netlist);
       ``make check-chains`` on each level
   * - SGR-7
     - A grade miss would leave the whole sign-off open where A0 and A1 pass
     - low
     - none: the release signs off all three levels, and each has its own sign-off run and
       verdict
     - ``make signoff`` output per level
   * - SGR-8
     - The SRAM figures rest on a typical-only model and the macro's minimum period was not
       quoted
     - low
     - the macro's minimum period is 157 ps in its model; SRAM path slacks are marked as
       estimates
     - sign-off minimum-period and pulse-width checks

Speed grade clock tree
~~~~~~~~~~~~~~~~~~~~~~

The grade's tree was then changed: the SRAM clock pins are asked 45 ps ahead
where the plan kept A0's 50 ps, the register-group gates take the x5 cell and
the upper tree the x24 buffer, all in the layout (specification, Speed grade,
How the grade closes). The change was reviewed the same way, by a reviewer
given the requirements and the changed specification. SRAM setup at 833 ps,
the enable margin, the slew at the gates and the SRAM clock pins, the x5
gate's function and test enable, and the late changes were worked and found
sound.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - SGT-1
     - 5 ps less lead leaves every SRAM input pin about 3.5 ps shorter of its 58 ps of hold at
       FF, and the hold buffers that this costs were not counted
     - medium
     - counted on the routed grade: the SRAMs are 25 to 32 ps ahead at FF, and 6 hold
       buffers end at SRAM inputs (120 in A0); hold is repaired at SS and FF after the tree
     - sign-off hold at FF (+10.7 ps); the tree step's lead report; hold buffers by endpoint
       in the closure record
   * - SGT-2
     - The benefit rested on one tree 8 ps under the limit, and 50 ps might fit with the new
       cells alone
     - medium
     - both leads were built and routed on one placement with the x5 gates and x24 trunk:
       305.4 ps at 50 ps, 292.1 ps at 45 ps
     - closure record, runs v5 and v14
   * - SGT-3
     - A swap after the tree would leave each gated group about 40 ps early, and the placed
       netlist that CI proves still has the x2 gates
     - medium
     - the gates are swapped before the tree is built and the trunk buffers right after it,
       ahead of the skew report; sign-off's equivalence checks the routed netlist with the x5
       gates. CI's proof of the placed netlist does not see the swap (listed)
     - sign-off equiv and rtl checks of the grade; own timing check (skew 25.6 ps)
   * - SGT-4
     - Files borrowed from A0 may carry A0's figures: the shift constraints, the late-change
       scripts' constraints, and the Views sentence "both modes at 833 ps"
     - low
     - the leads are layout settings and not in any constraint file; the trial times the
       changed loop with the grade's constraints at 833 ps; the Views sentence is corrected
     - trial's flag timing at 833 ps in the closure record
   * - SGT-5
     - The 105 mW goal had no routed figure behind it
     - medium
     - measured: 100.9 mW with 4.53 mW for each SRAM, clock 7.0 mW
     - sign-off power check of the grade (run ``record_g12``)

Narrow derivative
-----------------

The narrow derivative (specification, Narrow derivative) was first reviewed
with the plan, and five faults were found and fixed in the plan before the
specification's section was written:

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - N80-1
     - The site is 1.12:1 and fills 59.3% of its core, so a floorplan check that holds every
       level to 3:2 and 48% fails the derivative by construction, and one that skips it hides
       the departure
     - high
     - the site is the derivative's own outline requirement; the floorplan check takes each
       level's outline, aspect, utilization, channels and side-region floor from its
       settings (``TARGET_*`` in ``flow/n80.mk``, A0's values by default)
     - own floorplan check on the derivative: die 212.49 um, 59.4% at the first placement
       (at most 59.3% within 1.5), aspect 1.13, side regions 19.87 and 19.98 um
   * - N80-2
     - A0's north and south pins (x 124.8 to 140.8 um) fall over bank 3 in the narrow core
     - high
     - west and east pins from A0's abstract, the east ones moved with the east edge; the
       north and south group moved by a whole number of M5 pitches over the new B2|B3
       channel; pins counted per edge
     - own floorplan check (pins by edge 523, 529, 39, 105 as A0's) and the views check
       against A0's abstract and the integration notes' table
   * - N80-3
     - Three pairs and two gaps leave 19.87 um per side region, under the macro script's
       fixed floor of 20 um, so the first trial stops in the script
     - medium
     - the floor is a setting of the level (``SIDE_REGION_MIN = 19``)
     - the derivative's first placement and global route (closure record, First floorplan)
   * - N80-4
     - The drop was estimated from the die's average density, not the side regions'
     - medium
     - the drop is judged from the routed layout and kept within 3% on each rail; the
       integration notes give the chip the rest
     - sign-off IR check on the derivative
   * - N80-5
     - The tracker margin was named both for the whole loop and for the paths that change 1
       lengthens, so paths that change 1 never touches were listed as misses
     - low
     - the specification names the 120 ps for the change-1 paths on every level (Age timer
       and flags); the loop's other paths take the common margin
     - own timing check's flag-path figure on every level

The specification's section was then given to one reviewer with no part in
it, with only the requirements and the changed specification, hunting
failing cases. The reviewer's findings and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - N80R-1
     - The block may take the whole 3% of static drop, leaving the chip only the rest to
       bring 16 slices' current to the M9 pins; the narrower grid has fewer vertical straps
     - high
     - the limit of 3% on each rail is the locked one and was not changed; the drop is
       measured on the routed derivative, and the integration notes give the chip the
       block's figure and the rest of the 3%
     - sign-off IR check on the derivative and the integration notes (Narrow derivative)
   * - N80R-2
     - The move of the north and south pins had no coordinates and no grid rule, and might
       land pins off track or on reserved M7 tracks
     - medium
     - the move is -26.592 um, 554 M5 pitches, and every such pin is on M5 (none on M7);
       the B2|B3 channel keeps its 20 um; the integration notes list each pin's place
     - own floorplan check (pin sides, reserved tracks) and the views check against the
       notes' table, which fails when one pin is listed one pitch off
   * - N80R-3
     - The derivative's views section left out the grade's rules: models within 2 ps of the
       timer, a hold delay cell ahead of carry-to-sum arcs, and constraints written on the
       level's own layout
     - medium
     - the derivative runs the grade's port-path step before global routing, which found no
       input whose shortest path runs through such an arc (0 delay cells), and writes its
       constraints and models from its own layout, as every level does
     - views check on the derivative: input setup and hold within 0.25 ps of the timer at
       every corner, constraints read on the delivered netlist within 3 ps
   * - N80R-4
     - The change-1 margin should be defined by start point (every expired and full flag),
       and a full flag placed far from its spares would break the 10 um assumed for the wire
     - medium
     - the own timing check already takes every path from the twelve flag registers; the
       spare groups stand within 5 um of each bank's expired or full flag. A rule for each
       full flag alone was not added; the change-1 trial reports the slack through the
       wires it added instead
     - own timing check (flag paths); the derivative's change-1 trial in the closure record
   * - N80R-5
     - The cell-area goal of 6,100 um2 had about 1% of headroom over A0 and no estimate for
       a denser placement
     - medium
     - each layout's cell area is recorded; a slew margin at every repair, which cost 2%,
       was dropped for one at the repair after global routing alone
     - sign-off cell area of the derivative; the levers table of the closure record
   * - N80R-6
     - Each side region at 0.45 takes about 1,650 um2, and the decoder alone needs about that,
       so it spills into the B4|B5 channel, which already holds bank logic
     - medium
     - each unit's placed area by region is measured in A0 and in the derivative
       (``make unit-area``), and the congestion is counted by layer and region at every
       global route (``make congestion``)
     - closure record, First floorplan and Congestion
   * - N80R-7
     - The derivative keeps the macro name ``rainwater_pb`` with another outline, so a tool
       reading both abstracts into one database meets a duplicate macro
     - low
     - the views check reads each abstract on its own and checks its outline; the
       integration notes say that the derivative's views and A0's never share a library
     - views check (outline, pins against A0's abstract); integration notes

Memory derivative
-----------------

The memory derivative (specification, Memory derivative) was first reviewed
with the plan, and four faults were found and fixed in the plan before the
specification's section was written:

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - M64-1
     - A0's constraints derate ``*/fakeram_256x128`` by name, which matches nothing in the
       derivative, and the synthesis, equivalence, outline, macro placement, power grid,
       abstract, timing model, constraint check and ECO timing scripts load or find the
       256x128 by name, so the 24 new macros would get no derate, no place or no supply
     - high
     - the level has its own ``func`` and ``shift`` constraints, equal to A0's but for the
       derate's cell name; every script takes the macro's name, LEF and Liberty from the
       level's ``SRAM_MACRO`` setting, with A0's value as the default
     - the derivative's constraint check (both modes match the design) and its sign-off
       ``sdc``, ``constrained`` and ``grid`` checks; A0's synthesized netlist and routed DEF
       unchanged (same checksums)
   * - M64-2
     - One gate for both macros of a wrapper drives two clock pins 42 um apart (about
       56 fF), and makes the SRAM branch 40 to 65 ps longer where A0's insertion is 295 ps
       of 300
     - high
     - one x5 gate per macro, the two of a wrapper enabled by its command flop, with A0's
       SRAM lead asked on all 24 macros
     - the SRAM gate test on the derivative's RTL (24 macros, nine bad wrappers caught), the
       cell check (24 macros behind gates of their own) and the timing check's SRAM leads
   * - M64-3
     - The derivative draws about 1.74 times A0's current through the same M9 pins, and the
       drop had been guessed without the grade's map
     - medium
     - the drop was predicted from the measured maps of A0, the grade and the narrow
       derivative before the level had a drop figure; the block keeps 3% per rail; the
       integration notes give the current per rail and the chip's share
     - the derivative's closure record (prediction and measured drop), its sign-off IR check
       and the integration notes
   * - M64-4
     - Abutted halves put two 0.096 um M4 supply stripes 0.048 um apart, under M4's
       0.072 um beside a wide wire, and the macros have no GDS for the DRC to see it
     - low
     - each upper macro sits one M4 pitch higher (42.048 um above the lower one), taken from
       the middle channel (16.584 um)
     - the floorplan check's stacking gap from the macros' own M4 supply shapes (0.096 um
       apart on all twelve stacks), which fails on an abutted stack
       (``make GRADE=m64 check-floorplan-faults``)

The specification's section was then given to one reviewer with no part in
it, with only the requirements and the changed specification, hunting
failing cases. The reviewer's findings and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M64R-1
     - The block keeps the whole 3% of static drop, so a block at 2.9% would leave the chip
       0.1% at 1.74 times A0's current
     - medium
     - not changed: the plan keeps 3% for the block, because the grid's levers over the
       macro columns are M5 and M6 straps on the bus tracks. The measured drop, the current
       on each rail at the M9 pins and the chip's share (3% less the measured drop) are in
       the integration notes, as a split that the chip can size its grid for
     - sign-off IR check on the derivative; integration notes, Memory derivative
   * - M64R-2
     - The tree's insertion with 24 early SRAM sinks was asserted, not shown; the clock
       pins of a stack are 42 um apart, and 12 of the 24 sit 42 um from A0's gate place
     - medium
     - the first layout placed the 24 gates and built the tree; it missed (316.4 ps
       insertion, 38.7 ps skew), and the grade's and the narrow derivative's x5 gates and
       x24 trunk buffers brought it to 305.7 and 37.8 ps; four further tree settings came
       out worse. Both stay open (README, Status)
     - the own timing check on the derivative; the closure record, Clock tree
   * - M64R-3
     - The tree step that asks the SRAM pins to be early was not among the scripts that
       take the macro from the settings; a query that misses macros would leave their
       inputs to hold buffers without a word
     - medium
     - the step finds the macros by class and stops unless it finds twelve places of
       ``MACRO_STACK`` macros (``FLW-0961``); it found 24 in every derivative layout
     - the tree step's log; the timing check's SRAM leads on all 24 macros
   * - M64R-4
     - The shared scripts change, and only A0's netlist was to be guarded, so a refactor
       could move A0's macros and break A1's metal-only premise
     - medium
     - every setting keeps A0's value as its default; A0 rebuilt from the changed scripts
       gave the same routed DEF as release 1.3 (its GDS differs only in the time stamps of
       its structures); the release run rebuilds A0, A1, the grade and the narrow derivative
       and checks each against its release 1.3 record
     - A0's rebuilt DEF checksum (closure record); the release run's record and rebuilt
       checks
   * - M64R-5
     - The SRAM power figures rest on the typical-only view and were not marked as
       estimates, and the 17.3 mW was not said to hold the leakage
     - low
     - the specification marks them as estimates and says that the 17.3 mW is the clock-edge
       energy and the leakage of twelve macros (about 1.44 mW each)
     - specification, Memory derivative, Power and current

Memory derivative clock Vt ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree of the derivative is evened out after routing by threshold voltage
alone (specification, Memory derivative, How the derivative closes). That
change was given to one reviewer with no part in it, with only the
requirements and the changed specification. Its first text did not say that
the tree's buffers are SLVT cells and that early sinks are left out, and
several findings rest on the opposite reading; the answers give the measured
figures of the closing layout (run ``record_m64``).

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M64T-1
     - Taking the tree's leaf buffers to LVT makes early registers earlier, since LVT is faster
       than RVT
     - high
     - no change: the tree's buffers are SLVT cells (``CTS_BUF_LIST``), so the LVT cell is the
       slower one; the specification now says so. The earliest register moved from 245.2 to
       249.0 ps
     - own timing check, skew 27.7 ps at SS (38.1 before the ECO)
   * - M64T-2
     - An SLVT gate moves its group by 24 to 27 ps at SS and overshoots an error of 12 to
       18 ps, so skew grows
     - high
     - measured: making every gate SLVT moved the gated registers by about 13 ps at SS (the
       mean from 264.9 to 251.7 ps), since the gates drive x24 buffers at small load; the
       rule takes only groups more than 12 ps late, and the latest register moved from 283.3
       to 276.6 ps; the leaf rule runs after the gates are swapped
     - own timing check at SS and FF (skew 27.7 and 21.5 ps)
   * - M64T-3
     - The leaf rule catches all 548 port registers, which are early on purpose, and widens
       their lead
     - high
     - no change: the port registers and the SRAM clock pins were already left out of the
       mean and of both rules; the specification now says so. Port-register leads 17.6 to
       36.0 ps at SS and 6.3 to 18.1 ps at FF
     - own timing check, port-register and SRAM leads
   * - M64T-4
     - Hold on paths from swapped branches cannot be repaired after the swap
     - high
     - the sign-off run times the swapped database in both modes at every corner: worst hold
       +25.1 ps at SS and +1.2 ps at FF, on the ``wr_data[12]`` input path, which kept the
       same +1.2 ps before the ECO. A first version that swapped all 96 gates moved the mean
       by 13 ps and missed that path by 2.4 ps at FF; it was replaced by the late-branch rule
     - sign-off slack check (run ``record_m64``); closure record, Clock tree
   * - M64T-5
     - The registers' mean moves by more than 1 ps and every lead counted from it shrinks;
       the views must come from the swapped database
     - medium
     - measured: the mean moved 0.9 ps (264.9 to 264.0 ps); the SRAM leads are 33.8 to
       53.3 ps at SS. The constraints, timing models and abstract are written from the final
       database, after the swap
     - own timing check; views check 31 of 31 (models within 0.5 ps of the timer)
   * - M64T-6
     - A swapped change-1 endpoint loses margin, and a late change would swap cells again,
       which a metal-only respin may not
     - medium
     - the flag paths keep 280.0 ps on the swapped database; the respin's final report now
       takes the supply-layer settings alone, so the step never runs on a late change
     - own timing check (flag paths); the derivative's late-change trial (layer comparison)
   * - M64T-7
     - The swap list might change from build to build near the thresholds
     - low
     - the build repeats: the same layout came out at four and at eight threads, the step
       lists every swapped cell in the final report's log, and a rebuild from a clean
       checkout is compared with the record in the release run. The list is not a committed
       setting (listed)
     - the release run's record check

Revision B
----------

Revision B (specification, Revision B) was first reviewed with the plan, by
one reviewer with the requirements and the whole plan. Five faults were found
and fixed in the plan before the specification's section was written:

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - RB-1
     - The ECO adds about twenty cells and new fillers; a frozen check that flagged every
       added cell could never pass
     - medium
     - the sign-off frozen check fails only on a start cell moved or removed. No cell of A0
       moves or changes master; the removed fillers are the only removed cells, and the
       check does not count fillers, so no exception is listed. The place stage records
       added, removed and new filler cells and the rerouted nets
     - sign-off ``frozen`` check of revision B; closure record (17 cells added, 23 fillers
       removed, 27 new fillers, 36 nets rerouted)
   * - RB-2
     - WAIT_SEEN on a gated leaf loses a wait in a cycle with no status event; on a
       ``ring_clk`` leaf the set is an unsynchronized crossing
     - medium
     - the new flop hangs on ``read_wait_q``'s own leaf, which no gate drives (the place
       stage stops otherwise)
     - equivalence with the patched RTL; the WAIT_SEEN netlist test on revision B's final
       netlist; the sign-off crossings check
   * - RB-3
     - The chain nearest the tracker can be the ``ring_clk`` chain, which would make a
       shift-mode race between the two trees
     - medium
     - the flop goes just ahead of ``read_wait_q`` in its chain (chain 0, ``clk``),
       between two flops already consecutive in it
     - scan flush and chain view (chain 0: 1,259 flops on ``clk``, inverting); hold at FF
       in shift from the sign-off run
   * - RB-4
     - A proof against the synthesized netlist alone lets a synthesis error reach both the
       ECO and its reference
     - low
     - revision B's design file names the patched RTL
     - sign-off ``equiv`` and ``rtl`` checks of revision B
   * - RB-5
     - An ECO net on an unreserved M7 track where A0 had none makes a copied abstract
       hide a wire
     - low
     - revision B's abstract is written from its own layout; its pins must equal A0's and
       its obstructions are compared with A0's, each difference listed
     - views check (``--pins-like`` and ``--obstructions-like``); ``[[rebuilt]]`` on the
       abstract

The specification's section was then given to one reviewer with no part in
it, with only the requirements and the changed specification, hunting
failing cases. The reviewer's findings and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - RBS-1
     - The clock leaf, scan-enable net, reset copy and flag nets that gain a pin are routed
       again in full, so every sink on them gets new wire; A0 has little insertion headroom
     - medium
     - not changed: the router's incremental mode routes a net whole. The specification now
       says which nets are rerouted, and the own timing check measures the result with the
       rerouted leaf: skew 25.9 ps SS and 20.8 ps FF, insertion 295.2 ps, the same as A0's
     - own timing check at SS and FF; sign-off hold at FF in both modes
   * - RBS-2
     - Chain 0 turns inverting and one flop longer, so a test program made for A0 fails on
       every compare of that chain
     - medium
     - not changed: the length changes anyway, so A0's patterns cannot serve revision B.
       The specification and the integration notes say that patterns are generated from
       revision B's chain view, which gives chain 0 as 1,259 flops, inverting. Driving the
       next flop from the snapshot bit's inverter would have run the shift path 23 um to
       the snapshot flop and back
     - chain view against the scan flush (22 of 22)
   * - RBS-3
     - A shared gate two levels above the flags would be copied one level deep and carry
       the full flags into the ranking
     - medium
     - the change-1 script stops where a copied gate would itself feed the count, or where
       a shared gate reads something other than the flags; the specification says so. A0 has
       no shared gate
     - the place stage's log (no shared gate); equivalence with the patched RTL
   * - RBS-4
     - A moved wire or an ECO net on an unreserved M7 track makes revision B's abstract
       differ from A0's, and a listed difference fails nothing
     - medium
     - measured: the obstruction comparison lists each difference; see the closure record
       for revision B's count. A chip that takes revision B reads its own abstract
     - views check of revision B (obstructions against A0's)
   * - RBS-5
     - The change-1 paths are named too narrowly, and A0's margin after the added gates is
       not shown
     - low
     - the specification now refers to Age timer and flags for the paths; measured 267.3 ps
       at SS (A0 and A1 as in their records)
     - own timing check, flag paths
   * - RBS-6
     - The tie cell that loads the snapshot bit in A0 could read as removed, which the
       frozen check would fail
     - low
     - the specification says that it stays in place with no load
     - sign-off ``frozen`` check
   * - RBS-7
     - Wording: chain 8 "never used", a patch "derived from that netlist", and the macro name
       in the views
     - low
     - reworded; the abstract's macro and the models' cell keep the name ``rainwater_pb``
     - the views check (abstract read with A0's name)

Not checked in these reviews: the reset copy's polarity near ``read_wait_q``
(the place stage takes the active-high copy of the synchronizer's AND gate,
as A1's script does), and A0's figures, which the closure record gives.

Derivatives' input hold
-----------------------

Release 1.4's memory derivative signed off with +1.2 ps of hold at FF, and
the open timer read its delivered views at -2.2 ps. Both derivatives now get
an input hold step after routing (specification, Narrow derivative, Input
hold). The step was built and measured first (run record Input hold of the
two derivatives); its section was then given to one reviewer with no part
in it, with only the requirements and the changed specification, as a paper
review. The answers give the figures of runs ``record_n80_h1`` and
``record_m64_h1`` and of the views check on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - H1R-1
     - The step times only the write link and the scan inputs; a ring input, a reset in
       shift mode, a request input or an output at +2 ps in sign-off reads negative in
       the delivered views
     - high
     - no change: the views check times every path of the delivered netlist, parasitics
       and constraints in both modes at SS and FF, inputs, outputs and resets among them,
       and fails on any negative slack. Worst hold at FF +11.68 ps (n80) and +12.48 ps
       (m64) in both modes; sign-off's worst hold at FF is +12.5 and +11.0 ps, on
       ``req_addr[4]`` (n80, no cell) and ``wr_data[105]`` (m64)
     - views check, ``delivered hold at FF`` in ``func`` and ``shift``
   * - H1R-2
     - Timed in ``func``, the step never sees ``scan_in`` (``scan_en`` held at 0); the
       ``ring_clk`` chain's input needs its own reference
     - high
     - no change: the layout's constraints leave ``scan_en`` free, and the step listed
       ``scan_in[0]`` in m64 (-0.96 ps before the cell) and ``scan_in[4]`` in n80. Pins on
       ``ring_clk`` are moved by the ``clk`` reference's offset (2.1 and 4.2 ps), which
       lowers their figure; none came under 14 ps
     - the step's log (FLW-0922); views check in ``shift`` at FF
   * - H1R-3
     - 14 ps rests on one measured gap, and the step does not time a pin again after its
       cell
     - medium
     - the step times every pin again on extracted wires after routing and warns under
       14 ps: worst 17.35 ps (n80) and 14.75 ps (m64). Each model's input setup and hold
       is within 0.50 ps of the timer at SS, TT and FF on 2,392 values
     - step's log (FLW-0923); views check, model input timing
   * - H1R-4
     - The step, sign-off and the delivered constraints pick different reference
       registers, so a port figure is off by several ps
     - medium
     - the step counts from the register that sign-off takes (nearest the mean at FF in the
       routed layout) and logs its offset from the layout's reference pin. The delivered
       constraints read within 1.5 ps of the project's at FF (+12.48 against +12.76 ps in
       m64, +11.68 against +13.11 ps in n80). A late change that moves the nearest register is timed again by its own
       sign-off
     - views check, ``SDC hold at FF``; sign-off hold
   * - H1R-5
     - A late-change trial from a database without the hold cells differs from the
       delivered GDS at every cell; a respin cannot mend an input hold it disturbs
     - medium
     - both trials ran again from the final database with the hold cells (runs
       ``n80_a1_trial_h1`` and ``m64_a1_trial_h1``): 12 and 5 spares, equivalent, 0 base
       layers differ. The trial times hold through the added nets at SS only, not at FF
       (listed)
     - ``make GRADE=n80 a1-compare``, ``make GRADE=m64 a1-compare``
   * - H1R-6
     - Some 530 cells crowd the narrow derivative's west region, and the route is judged
       by router violations alone
     - medium
     - measured: 11 cells in n80 and 148 in m64, each beside its register. The step stops
       the build if the router leaves more violations than the route stage; slew,
       capacitance, antennas and DRC are judged by the sign-off run (passed on both)
     - sign-off runs ``record_n80_h1`` and ``record_m64_h1``
   * - H1R-7
     - A0, A1 and the grade share the cause and keep thin input hold in their views
     - medium
     - no change: the views check with its sign test passes on all six levels. The open
       timer reads hold at FF on the delivered views at +14.34 ps for A0, A1 and revision B, +11.40 ps
       for the grade and +11.68 and +12.48 ps for the derivatives, in both modes (run
       ``release_1_5``)
     - views check in the release run
   * - H1R-8
     - The cells are not counted against the area goal, setup is not timed again, and the
       interface notes say no logic stands between pin and flop
     - low
     - cell area 6,048.5 and 6,057.3 um2 (goal 6,100) and setup unchanged (+127.2 and
       +138.5 ps) in sign-off; the interface notes now name the input buffers and the
       hold delay cells
     - sign-off record rows; interface notes

A1 as a layout
--------------

A review of release 1.5 (commit 31b8243) found that A1 was signed off as a
netlist and a layer comparison, but not checked as a layout the way every
other level is (finding R2). Its parts and their answers follow. A1's
layout did not move: the final DEF of run ``release_1_6`` has the checksum of
run ``record_1_1``'s.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R2-1
     - ``make a1-signoff`` runs no final-layout, cell or timing check of A1's own
       layout, which A0, the grade, both derivatives and revision B run on theirs; a
       wire or a clock figure that only A1's layout has is never judged
     - high
     - ``make a1-layout-checks``, part of ``make a1-signoff``, runs the same make rules
       and scripts on A1's final DEF and parasitics with A0's settings and constraints,
       and names the A1 target of every other own check (the floorplan check alone
       cannot apply, since A1's placement is A0's). The SRAM gate and read-set tests
       now run on A1's patched RTL too
     - release run ``release_1_6``, A1's final layout, cell and timing checks
   * - R2-2
     - An ECO wire or via on a reserved M7 track: A1's ECO routes on A0's final
       database, and nothing keeps its route off the reserved tracks or checks A1 for
       one; the abstract leaves the tracks open by construction and cannot show it.
       Revision B's route starts from the same database
     - high
     - A0's routed database was found to keep all 1,384 obstructions (only the final
       DEF leaves them out), so both routes had held them. Each ECO route now checks
       before it routes, track by track from the M7 grid and ``RESERVED_TRACK_STEP``,
       that every reserved track carries its obstruction, places them with A0's own
       script where the database holds none, and stops where it holds only some. Both
       layouts rebuilt to the same DEF checksums. A1's final layout check reads 0 M7
       signal pieces on reserved tracks
     - ``check-final`` on A1 (``reserved tracks, signals``); ``make a1-track-faults``
       moves one M7 wire onto a reserved track, which the check fails
   * - R2-3
     - In release 1.5, A1's skew, insertion and gating enables read "not measured",
       its hold at SS and its shift slack had no figure, though change 2 puts a flop on a clock leaf and
       in a chain, and its IR drop was quoted from run ``release_1_1``
     - medium
     - measured on A1's layout by its own timing check and sign-off run; the README's A1
       column gives the figures of run ``release_1_6``
     - A1's timing check at SS and FF; A1's sign-off run (``slack``, ``ir``)
   * - R2-4
     - A1 takes 17 spares, but the spare rule counts taken and free spares alike, so
       A1 reads A0's 3.11% whatever was taken
     - medium
     - the rule stays as it is; beside it the check now reports the free spares: on A1
       1,673 of 1,690, 185.8 um2, 3.08% of the cells, and the farthest tracker, queue or
       decoder cell from a free spare at most 19.170 um (NAND2). Both are within 3% and
       20 um, so no margin item is open
     - A1's final layout check, ``free spares`` notes
   * - R2-5
     - A1's changed wiring is only partly under the sign-off DRC draw
     - medium
     - the coverage now lists the windows where A1's GDS differs from A0's on any
       layer: 15 windows, 14 of them checked by the sign-off draw and seeds 1 to 3
       with no marker. Eight more draws (seeds 4 to 11) did not reach window 5,6,
       over bank 0's south macro with M5 and M6 wiring only, which stays open (run
       record DRC coverage, A1)
     - ``make a1-drc-coverage``

Resets and register crossings
-----------------------------

The reset and crossing scheme was changed so that a ring write taken while
``rst_n`` is low takes effect, reads after power-up return values that a
register held, and no reset that asserts at once decides a write or a snapshot
flop by flop. One reviewer was given the requirements and the changed
specification and interface notes, and no RTL (finding R3). The findings come
from reasoning and a small model of the handshake, and are answered below.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40 40

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R3-1
     - The main domain judged "both domains in reset" from a synchronized
       ``ring_ready``, which lags the ring side. After a ring reset alone, a
       ``rst_n`` falling just before ``ring_ready`` rises makes the main domain
       capture while the ring side loads its copy, and a torn value can stay in
       the copy for the whole ``rst_n``
     - high
     - the main domain judges it from the ``ring_rst_n`` pin, synchronized,
       which it sees low or high two ``clk`` edges after the pin moves, while the
       ring side keeps loading its copy until two ring edges after the pin rises.
       Counter bits that a falling ``rst_n`` clears at different edges are
       overwritten before the ring side can load, because the acknowledge holds
       from the first edge after the pin falls. This rests on the second
       synchronizer output's flop seeing the pin no later than the counters do,
       which the specification now asks of its placement
     - ``make power-up`` (resets in close succession); ``make reset-crossings``.
       Not simulated with a ``rst_n`` fall swept in 50 ps steps, which a
       zero-delay simulation could not show
   * - R3-2
     - With ``clk`` stopped while ``ring_rst_n`` is low at power-up, the main
       domain never sees both domains in reset, and a random record applies a
       random staged value when ``rst_n`` ends
     - medium
     - the minimum reset length now asks both resets to be low together for at
       least 3 ``clk`` cycles at power-up, with both clocks running
     - ``make power-up`` (both pins low before the first edge of either clock,
       either reset long)
   * - R3-3
     - The notes said a write held during ``rst_n`` always takes effect, but a ring
       reset before ``rst_n`` ends drops it, and the drop's edge was not exact
     - medium
     - the notes name the exception; the specification says a held write is
       dropped when the main domain sees ``ring_rst_n`` low while still in reset,
       and that a ring reset within 3 ``clk`` cycles of the end of ``rst_n`` can go
       either way
     - text
   * - R3-4
     - "within 4 ring cycles after rst_n rises" is false: the first snapshot
       after a short reset can be copied 5.5 to 7.5 ring cycles after it
     - medium-low
     - 8 ring cycles, and "the snapshot taken last before the reset"
     - text; the sign-off testbench's register window after ``rst_n``
   * - R3-5
     - The notes' window after ``rst_n`` allowed only reset values and older
       snapshots, not snapshots taken after the reset
     - low
     - added
     - text
   * - R3-6
     - The 16-cycle read-back rules fail for writes in consecutive cycles and
       around ``rst_n``
     - low-medium
     - "or a later one where writes follow in consecutive ring cycles", "unless
       ``rst_n`` falls in between", and a bullet for writes held during ``rst_n``
     - text
   * - R3-7
     - A reset could split the union of consecutive STATUS clear masks if the flop
       that records the previous strobe had a reset
     - low-medium
     - the flop has none, and the specification says so
     - ``make reset-crossings`` (no reset reaches it)
   * - R3-8
     - ``ring_out_valid`` is the OR of three flops, against the notes' rule that
       every port is registered with no logic before its flop
     - low
     - the notes list it as an exception; it is timed within the ring output budget
     - sign-off timing
   * - R3-9
     - "CONTROL write responses" did not exclude a response that passes through
     - low
     - only a request with HOP 0 that this slice answers sets a strobe; passing
       responses go to the third valid flop. The specification says so
     - the sign-off testbench's random frames for other slices, responses included
   * - R3-10
     - The gated-groups table still gave the snapshot's enable as "out of reset"
     - low
     - corrected
     - text
   * - R3-11
     - The held-write rule counted from the response, not from the strobe's fall,
       and did not say which STATUS mask is held
     - low
     - counted from the strobe's fall; the last THRESHOLD or the clear mask of the
       last writes is applied
     - ``make reset-write`` (THRESHOLD)
   * - R3-12
     - The second synchronizer output was not defined in test mode
     - low
     - it rises with the pin and falls one edge after it
     - the sign-off testbench's resets in test mode
