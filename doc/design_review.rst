Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below has
a concrete failing case. The plan was then fixed as the table says. Later
changes to the architecture were reviewed the same way (see Changed plan).

First review
------------

=====  ==================================================  ========  ====================================================  ==================================================
ID     failing case                                        severity  fix                                                   covered by
=====  ==================================================  ========  ====================================================  ==================================================
DR-1   A read that must wait while ``req_ready`` (a flop)   high      two-entry request buffer, ``req_ready`` registered    bench run ``test=expiry``: back-to-back reads
       is still high lets the next read in with no place             from the held count, bypass when the buffer is        while three or more banks expire, every tag
       to go, so one tag never returns                                empty                                                 returns once and in order
DR-2   ``rst_n`` falls 300 ps after an edge with            high      ready flops cleared asynchronously by their           bench run ``test=resets``: each reset asserted
       ``wr_valid`` high; a synchronous ``wr_ready`` stays           domain's reset, outside the scan chains               mid-cycle with valid high; assertion that no
       high to the next edge and the cell is dropped                                                                        transfer is accepted in reset
DR-3   Late change 1 costs two spare stages and up to       high      at least 120 ps of loop slack at SS on the routed     loop slack in the A0 timing record; trial of
       28 um of wire each way, about 95 to 115 ps, against           database, six spare groups within 5 um of the         change 1 on a copy of routed A0
       the 60 ps first kept                                           flags, full flags kept through synthesis
DR-4   Multi-cut M6 to M8 power stacks land on M7 as wide   high      M8 straps over M6 straps, single-cut stacks on        floorplan check of the reserved tracks (signal
       shapes and break about 17% of the reserved tracks              unreserved tracks, supply shapes counted in the       and supply shapes); sign-off ir result
                                                                      check
DR-5   The first outline gave 45% and a 3:2 core at 48%     medium    core height fixed at 184 um by the macros, width      floorplan check of utilization at the first
       is shorter than the 184 um macro stack                         from 48% utilization                                  placement
DR-6   ``scan_en`` held constant in every mode leaves the   medium    ``func`` holds ``scan_en`` and ``test_mode`` at 0,    early sign-off in both modes; full timing run
       enable and the shift paths untimed                             ``shift`` holds only ``test_mode`` and times          in ``shift``
                                                                      ``scan_en``
DR-7   A read after the first of two writes to one          medium    a read is sent only after every commit of its         bench run ``test=same_address``; bench assertion
       address commits can mix pieces of both cells                   address; outcome listed in the interface notes        on the address rules
DR-8   A one-cycle wait seen by the 10 ns ring domain is    medium    the sticky WAIT_SEEN flop is a ``clk`` spare; A0      trial of change 2 on a copy of routed A0 and its
       caught about one time in ten                                   carries the clear and snapshot hooks                  bench run
DR-9   A depth of 3 with one more register on the credit    medium    the credit round trip is derived; the depth is        bench run ``test=workload`` (goal on
       return gives 3/7 of a cell a cycle, 233 Gb/s                   chosen only among depths that sustain 270 Gb/s        ``bench_write_gbps``)
DR-10  The plan put the horizontal buses over the macros    low       plan text corrected                                   congestion map at the first global route
       on M5, which is vertical; only M6 runs horizontally
=====  ==================================================  ========  ====================================================  ==================================================

Second review of the plan
-------------------------

Two cases were found by a second reading of the plan and the requirements.

======  ==================================================  ========  ====================================================  ==================================================
case    failing case                                        severity  fix                                                   covered by
======  ==================================================  ========  ====================================================  ==================================================
R2-1    The STATUS clear crossed as a toggle reset by        high      the clear is a strobe flop that resets to 0 and is    bench run ``test=resets``: ring reset alone after
        ``ring_rst_n``. After an odd number of clears, a              high for each ring cycle after a write; the main      one and after two clears leaves a set sticky bit
        ring reset alone moves the toggle and clears a                domain acts on its falling edge, and the staged       set
        sticky bit that the ring never cleared                        mask is not reset
R2-2    The ring had no ready output. A frame sent in the   high      ``ring_ready`` output, a flop cleared                 bench run ``test=resets``: ``ring_ready`` timing
        first ring edges after ``ring_rst_n`` rises is                asynchronously by the ring reset; the master sends    and a frame in its first high cycle
        dropped by the synchronously reset frame register             only while every slice's ``ring_ready`` is high
======  ==================================================  ========  ====================================================  ==================================================

Changed plan
------------

The specification's changes to the plan (the ``ring_ready`` output, the
strobe crossings, the snapshot handshake, the commit-based write credit, the
request buffer's ready rule, the bank choice order and the reset behaviour)
were reviewed against the requirements by a reviewer who had no part in them.

=====  ==================================================  ========  ====================================================  ==================================================
ID     failing case                                        severity  fix                                                   covered by
=====  ==================================================  ========  ====================================================  ==================================================
CR-1   ``req_ready`` built from the held count without      high      ``held_next`` and ``credit_next`` count the           bench run ``test=expiry`` (reads back to back
       the request accepted at the same edge lets a third             transfer accepted at the same edge; that path is      while reads wait) and ``test=backpressure``
       read in while two wait, and it is lost; five writes            timed against the port budget
       get in against four credits the same way
CR-2   With both resets at minimum length, a strobe flop    high      a strobe fall counts only after the main domain has   bench run ``test=resets`` from random states;
       that powers up high falls after the main domain                seen it low since its reset; the staged value is      gate-level runs from random starts
       leaves reset and loads a random THRESHOLD                      otherwise ignored
CR-3   A main reset during a snapshot clears the            medium    the main side's acknowledge has no reset and          bench run ``test=resets`` (main reset in each
       acknowledge, so a request already answered looks               follows the request; no capture while in reset        cycle of a snapshot)
       new and the capture races the ring's copy load
CR-4   The A1 hooks are constant or unread and would be     medium    the hook registers are marked keep and kept by the    synthesis log; the hook registers in the netlist
       removed by synthesis                                           synthesis script
CR-5   The 120 ps kept for change 1 covers only the loop,   medium    120 ps is required on every path that starts at an    timing record of the routed A0 database
       while ``readable`` also feeds the bank command                 expired or full flag
       registers, the pattern register and ``req_ready``
CR-6   A ring reset just after a second write applies       low       the staged value loads only while the ring domain is  bench run ``test=resets``
       the write whose response was dropped                           out of reset
CR-7   The interface notes and the specification differ     low       wording aligned: expiry at timer >= THRESHOLD; a      bench runs read the specification's wording
       on expiry at THRESHOLD 0, on reads after a clear               cleared bit may set again; valids high when
       and on valids in flight at a reset                             ``rst_n`` falls complete their cycle
CR-8   A reset of one slice's ring drops frames of other    low       ``ring_rst_n`` is common to the ring; after a reset   none: a property of the ring master
       slices in its registers with no response                       of one slice the master times out and resends
CR-9   Hold repair at the SRAM inputs (about 58 ps at the   low       allowed for in the cell budget; buffers in the pin    cell count of the routed A0 database
       fast corner) adds up to 1,656 buffers                          channels
=====  ==================================================  ========  ====================================================  ==================================================

Found during verification
-------------------------

The reference model and the testbench, written from the specification, found
these weaknesses of the specification itself.

=====  ==================================================  ========  ====================================================  ==================================================
ID     failing case                                        severity  fix or reason for none                                covered by
=====  ==================================================  ========  ====================================================  ==================================================
V-1    With a rotating pointer over single banks, a tie     high      the tie-break is a pair pointer that steps through    bench run ``test=patterns`` requires all fifteen
       always leaves out two adjacent banks, so the six               the fifteen patterns
       patterns of banks two or four apart never occur and
       their decoder rows are unreachable
V-2    A full flag is never set from the ports: a bank      medium    none; the bank choice drains the fullest bank, and    listed in the specification; mutants on the
       that holds every uncommitted cell is the fullest               the flags are kept because late change 1 asks for     flags are listed as survivors that no port
                                                                                                                            reaches
       and is drained at the next issue (largest                      them
       occupancy 3 in 1.2 million model cycles)
V-3    No bank goes more than 4 cycles without a drain,     low       none; THRESHOLD 1 to 4 exercises the timer, and the   bench runs ``test=expiry`` at THRESHOLD 4 and
       so the reset THRESHOLD of 8 never expires a bank               reset value stays as the plan's bound                 below
V-4    A read answered just after a ring reset returns a    low       the interface notes allow a snapshot from before      bench run ``test=resets``
       snapshot from before the reset, older than the                 the reset for 12 ring cycles after ``ring_ready``
       8 ring cycles first stated                                     rises
=====  ==================================================  ========  ====================================================  ==================================================
