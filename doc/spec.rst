Rainwater-PB slice specification
================================

Rainwater-PB is one slice of a line-card packet buffer. It stores 512 cells of
64 bytes. Each cell is cut into four 128-bit data pieces (D0 to D3) and two
Reed-Solomon parity pieces (P and Q), one piece in each of six banks. A read
needs any four of the six pieces, so it never waits for a bank that is busy
draining writes, and the two banks left out of a read drain their write queues
in the same cycle. The chip carries sixteen slices, one per 200G port.

The block is implemented in ASAP7 and signed off at 943 ps (1.06 GHz) at SS,
0.63 V, 100 C. Ports and registers are specified in the interface notes
(Rainwater-PB interface, all sections); this document gives the function,
the micro-architecture, the clocking and the floorplan.

Parameters
----------

============  =======  =====================================================
name          value    meaning
============  =======  =====================================================
``WQ_DEPTH``  5        write-queue entries in each bank (3 to 5 allowed)
============  =======  =====================================================

The depth is the one whose first synthesis comes nearest the planned 48,000
cells among the depths that sustain the write rate. A depth of 3 cannot
sustain it (see Write credit). The first synthesis gave 26,630 cells at depth
4 and 28,360 at depth 5, so the depth is 5.

Planned size
~~~~~~~~~~~~

The figure of 48,000 cells in the first plan was an estimate made before any
synthesis. At ``WQ_DEPTH`` 5 the design is well under it, and the depth, not
the cell count, is what the write rate fixes, so the planned size is corrected
to the measured one rather than met by padding or cutting logic. With clock
gating (see Clock gating) and the SRAM gates of release 1.1 the sizes are these
(sign-off run ``record_1_1``; areas by the cells' LEF sizes):

==============================  ==========  =================
netlist                         cells       area without SRAMs
==============================  ==========  =================
synthesized                     25,193      4,464 um2
placed and routed, A0           33,513      6,037 um2
==============================  ==========  =================

Release 1.0 routed 38,047 cells in 6,384 um2 (run ``release_1_0``).

The routed count holds the scan flops, spares, clock trees and repair buffers,
and leaves out taps and fill. The ceiling of 96,000 cells in the sign-off limits stays.

Erasure code
------------

The code is GF(2^8) with the polynomial 0x11D and the generator a = 0x02.
Byte ``j`` (0 to 15) of data piece ``Di`` (i = 0 to 3) is
``wr_data[128*i + 8*j +: 8]``, so byte 0 of the cell is ``wr_data[7:0]`` and
D0 is ``wr_data[127:0]``. For every byte lane

* P = D0 + D1 + D2 + D3
* Q = D0 + a.D1 + a^2.D2 + a^3.D3, with a^2 = 0x04 and a^3 = 0x08

where + is XOR. The pieces are stored by bank as follows.

=====  =====  ========================
bank   piece  placed
=====  =====  ========================
0      P      westmost column
1      Q
2      D0
3      D1
4      D2
5      D3     eastmost column
=====  =====  ========================

A cell's address selects the macro (bit 8) and the row (bits 7:0) in every
bank. Macro 0 of a bank holds addresses 0 to 255 and macro 1 holds 256 to 511.

Decoding
~~~~~~~~

A read uses the four banks of its read set. The decoder forms two syndromes
per byte lane, taking the two missing pieces as zero:

* S_P = P + D0 + D1 + D2 + D3
* S_Q = Q + D0 + a.D1 + a^2.D2 + a^3.D3

The first missing data piece (the lower index) is c1.S_P + c2.S_Q, and the
second is S_P plus the first. The coefficients depend only on the erasure
pattern, the pair of banks left out. The table below is derived from the code
(for data pieces Di and Dj, i < j, c1 = a^j / (a^i + a^j) and
c2 = 1 / (a^i + a^j); with P missing, Dj = a^-j.S_Q; with Q missing,
Dj = S_P).

=======  =========  =========  =======  =======  =========================
pattern  left out   rebuilt    c1       c2       second piece
=======  =========  =========  =======  =======  =========================
0        P, Q       none       --       --       --
1        P, D0      D0         0x00     0x01     --
2        P, D1      D1         0x00     0x8E     --
3        P, D2      D2         0x00     0x47     --
4        P, D3      D3         0x00     0xAD     --
5        Q, D0      D0         0x01     0x00     --
6        Q, D1      D1         0x01     0x00     --
7        Q, D2      D2         0x01     0x00     --
8        Q, D3      D3         0x01     0x00     --
9        D0, D1     D0         0xF5     0xF4     D1 = S_P + D0
10       D0, D2     D0         0xA6     0xA7     D2 = S_P + D0
11       D0, D3     D0         0x9C     0x9D     D3 = S_P + D0
12       D1, D2     D1         0xF5     0x7A     D2 = S_P + D1
13       D1, D3     D1         0xA6     0xDD     D3 = S_P + D1
14       D2, D3     D2         0xF5     0x3D     D3 = S_P + D2
=======  =========  =========  =======  =======  =========================

The pattern numbers are those of the pairs in order (P, Q), (P, D0), ...,
(D2, D3). The decoder multiplies by c1 and c2 with two variable GF(2^8)
multipliers per byte lane, 32 in all.

Write path
----------

A write is accepted at the edge where ``wr_valid`` and ``wr_ready`` are both
high. That is edge 0 of the write.

==== ==========================================================
edge write
==== ==========================================================
0    write link register loaded (``rwpb_write_in``)
1    P and Q computed, six piece registers and the address loaded
     (``rwpb_encoder``)
2    one piece pushed into the write queue of each bank; address
     pushed into the commit FIFO
3    earliest drain choice: bank command register loaded with the
     queue's head entry, the entry is popped
4    earliest SRAM write; ``commit_valid`` rises for the cell if this
     was the last of its six pieces
==== ==========================================================

Each bank's write queue holds ``WQ_DEPTH`` entries of 128 data bits and
9 address bits, in flops, first in first out.

Write credit
~~~~~~~~~~~~

``rwpb_write_in`` keeps a credit count that starts at ``WQ_DEPTH`` after reset.
An accepted write takes a credit, and each commit returns one.
``wr_ready`` is a flop loaded with ``credit_next != 0``, where ``credit_next``
counts the write accepted at the same edge (``wr_valid`` and ``wr_ready`` at
the pins), so it falls in the cycle after the last credit is taken. This is
the one path from the valid pin to a flop other than the port register, and it
is timed against the port budget. Because a cell's six pieces are all in
their queues until it commits, no queue can hold more than ``WQ_DEPTH``
entries, and no push is ever refused.

The round trip of a credit without read contention is six cycles: accept at
edge 0, push at 2, drain choice at 3, ``commit_valid`` at 4, the credit in
``credit_next`` at edge 5 and ``wr_ready`` high after it, next accept at
edge 6. A read in the same cycle can hold the drain of a bank back by one
cycle at the sustained rate (a bank is read in at most every other cycle), so
the worst round trip at that rate is seven cycles. ``WQ_DEPTH`` credits then
give ``WQ_DEPTH`` / 7 writes a cycle, against the 1/2 needed. The rates assume
a waiting cell offered in every cycle; at most ``WQ_DEPTH`` writes are
accepted in any six consecutive cycles.

========  ==========================  ==========
depth     writes a cycle, worst       sustains
========  ==========================  ==========
3         3/7 = 0.43 (233 Gb/s)       no
4         4/7 = 0.57                  yes
5         5/7 = 0.71                  yes
========  ==========================  ==========

Commit
~~~~~~

``rwpb_commit`` holds a FIFO of ``WQ_DEPTH`` addresses, pushed at edge 2 in
write order, and for each bank a count of pieces drained but not yet
committed. A drain choice increments its bank's count at the edge at which
the bank's command register is loaded. When every count is non-zero, the FIFO
head is popped, every count is decremented, and ``commit_valid`` and
``commit_addr`` are registered for one cycle. That register is loaded at the
edge at which the last piece's SRAM write happens, so a read accepted after
``commit_valid`` has been seen always finds the data in the SRAMs. Commits leave
in write order, at most one a cycle.

Read path
---------

A read request is accepted at the edge where ``req_valid`` and ``req_ready``
are both high. That is edge 0 of the read.

==== ==========================================================
edge read
==== ==========================================================
0    request register loaded (``rwpb_tracker``)
1    bank choice loaded into the six bank command registers; tag,
     erasure pattern and valid loaded into the read pipeline
2    SRAMs sample address and enable
3    SRAM data (218 ps after edge 2, typical model) in the bank
     capture registers
4    six pieces, pattern and tag at the decoder input register
5    syndromes and the four data pieces registered
6    rebuilt cell in the output register, ``rd_valid`` high for one
     cycle
==== ==========================================================

A read that does not wait therefore has a latency of six cycles, against the
eight allowed. Each cycle of waiting adds one. Read data leaves in request
order with no backpressure.

Request buffer
~~~~~~~~~~~~~~

The tracker holds up to two accepted requests besides the request register:
a two-entry buffer, first in first out. The head request is the buffer's first
entry, or the request register when the buffer is empty, so an uncontended read
loses no cycle. When the head request issues it is removed. A request in the
request register that does not issue at the next edge moves to the buffer's
tail.

``req_ready`` is a flop. It is loaded with ``held_next <= 1``, where ``held``
counts the requests in the register and the buffer, and ``held_next``
includes the request accepted at the same edge (``req_valid`` and
``req_ready`` at the pins) and the head request issued at it. ``held``
therefore never exceeds 2, and every accepted request has a place.

Bank choice
~~~~~~~~~~~

Every cycle the tracker decides, for each bank, read, drain or idle. The
decision reads only registers: the head request, the per-bank occupancy, the
expired flags and the rotating pointer.

* A bank is readable when its expired flag is low.
* The head request issues when at least four banks are readable. Two banks are
  then left out and the other four are read. The two left out are the two most
  urgent by the key {expired, occupancy, rotation}, compared as one number,
  highest first. Rotation comes from the pair pointer, which names one of the
  fifteen erasure patterns: it is 5 for the lower bank of that pattern's pair,
  4 for the higher bank, and 3, 2, 1 and 0 for the other four banks, lowest
  bank first.
* Expired banks are always the most urgent, so they are always left out.
* A bank that is not read drains when its queue is not empty.
* With no request issuing (none held, or fewer than four readable), every bank
  with a queued entry drains.
* The pair pointer (0 to 14, reset 0) advances by one at each issue, from 14
  back to 0.

With equal keys the pair left out is the one that the pointer names, so every
erasure pattern occurs in turn. A pointer over single banks would name two
adjacent banks at every tie, and the six pairs of banks two or four apart
(patterns 1, 3, 6, 8, 10 and 13) would never occur.

At most one SRAM operation is made in a bank in a cycle.

Age timer and flags
~~~~~~~~~~~~~~~~~~~

Each bank has an 8-bit age timer for the entry at the head of its queue.

* After an edge at which the queue was empty before the edge, or at which its
  head is drained, the timer is 0. Otherwise it counts up by one at each edge.
  An entry pushed into an empty queue therefore has age 0 after its push edge.
  An expired bank always drains at the next edge, so the timer never passes
  THRESHOLD and needs no limit.
* The expired flag is a register loaded with (occupancy after the edge is
  non-zero) and (timer after the edge >= threshold).
* The full flag is a register loaded with (occupancy after the edge equals
  ``WQ_DEPTH``).
* The threshold is the CONTROL register's THRESHOLD field, 8 after reset. A
  threshold of 0 expires every non-empty queue.

With the pair pointer no bank goes more than 4 cycles without a drain: the
largest timer value in 600,000 random cycles of the reference model was 4.
Thresholds of 5 or more, the reset value among them, therefore never expire a
bank in A0. The timer is a bound that software can tighten (THRESHOLD 1 to 4
makes reads wait in favour of writes), and it is the hook that late change 1
follows.

The full flags are read by the status register in A0. The first late change
makes a full bank unreadable too (see Late changes).

Note that a full flag cannot be set from the ports in A0. A bank holds
``WQ_DEPTH`` entries only if it holds every uncommitted cell, so it has the
highest occupancy and is left out, and drains, at every issue unless two other
banks have equal occupancy and higher rotation; those two then drain and fall
behind it. Occupancy reaches 4, at every THRESHOLD from 2 up, and never 5.
FULL_SEEN, the FULL field and late change 1 therefore never act with this bank choice. They are kept because the
requirements ask for change 1. Mutants of the full-flag logic cannot be
caught from the ports. The full-flag test reaches these flags by holding back
the drains of chosen banks inside the design (Rainwater-PB test plan, Forced
internal state).

The choice and its update of occupancy, timers and flags form one
register-to-register loop. The change-1 margin is held on the paths that late
change 1 lengthens: every path that starts at an expired or full flag, through
the read set and the bank choice to the timers, queue heads and flags, the bank
command registers and the read pipeline's pattern register, and through the
readable count to the ``req_ready`` forecast and the WAITS counter. Each keeps
at least 120 ps of setup slack at SS on the routed database of every level,
because late change 1 adds two spare-gate stages and up to 10 um of wire to
each of them. The loop's other paths, which start at no flag (a timer to its
own expiry flag, say), take the common setup margin: change 1 does not touch
them. The project's timing check reports the change-1 paths as its flag-path
figure.

Ring slave
----------

The slices of a chip form a ring on ``ring_clk`` (100 MHz). A frame is 40 bits:

=========  ======  =========================================================
bits       field   meaning
=========  ======  =========================================================
39:38      CMD     0 read request, 1 write request, 2 read response,
                   3 write response
37:34      HOP     slices still to pass before the addressed one
33:32      INDEX   register index
31:0       DATA    write data, or read data in a read response
=========  ======  =========================================================

The input frame is registered at the ring edge where ``ring_in_valid`` is
high and ``ring_ready`` is high, and the output register is loaded at the
next ring edge, so every valid frame leaves one ring cycle later. A request
with HOP 0 is answered here: the output frame is the response (CMD + 2) with
HOP 0, the same INDEX and, for a read, the register's value; a write response
echoes the write data. A request with HOP above 0 leaves with HOP less one.
Responses pass unchanged. ``ring_out_valid`` is low in a cycle with no frame.
The output register's valid is three flops, one for the responses that this
slice makes to CONTROL writes, one for those it makes to STATUS writes and one
for every other frame, passing responses included, and ``ring_out_valid`` is
their OR. The first two are the write strobes (see
Clock-domain crossings).

Registers
~~~~~~~~~

Every register that the ring reads describes the main domain, and its value
comes from a snapshot that the main domain refreshes (see Clock-domain
crossings). The register map and the field definitions are in the interface
notes (Rainwater-PB interface, Registers).

Clocks and resets
-----------------

============  ==========  =========================================================
clock         period      users
============  ==========  =========================================================
``clk``       943 ps      everything but the ring slave
``ring_clk``  10 ns       ring slave, ring side of the register crossings
============  ==========  =========================================================

The clocks are asynchronous. Each reset is asserted asynchronously and
released through a two-flop synchronizer (``rwpb_reset_sync``) in its own
domain. The synchronizer's output clears the domain's ready flop
asynchronously (``wr_ready`` and ``req_ready`` in the main domain,
``ring_ready`` in the ring domain), and every other flop of the domain
synchronously, or not at all for data registers that a valid bit qualifies.
The synchronizer has a second output, a copy of the first without the
asynchronous clear, which falls at the first edge after the pin falls and rises
one edge after the first (in test mode it rises with the pin). Its flop samples
the second stage, and is placed beside it like a synchronizer stage, so that it
sees a falling pin no later than the flops that the first output clears. The register block takes it wherever a reset decides whether a
register without reset loads: the write strobes' application, THRESHOLD, the
clear pulses, the snapshot's acknowledge and clock gate and the ring copy. Each
such decision is then taken at one edge by every flop that it involves. No
asynchronously asserted reset reaches the load enable or clock gate of a
register without reset whose value outlives the reset.
When ``test_mode`` is high the synchronizers are bypassed and the raw reset
pin drives the internal reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 3 cycles of ``clk`` and ``ring_rst_n`` for
at least 3 cycles of ``ring_clk``, with the clock running. At power-up both
must be low together for at least 3 cycles of ``clk``, with both clocks
running. The internal reset
asserts at once and stays low until two edges after the pin rises, so every
synchronous reset sees at least two edges, which clears every pipeline
register and handshake of the domain in one.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone:

* ``wr_ready`` and ``req_ready`` fall at once, so no write or read is accepted
  until two ``clk`` edges after ``rst_n`` rises; they rise at the edge after
  that.
* A ``commit_valid`` or ``rd_valid`` that is high when ``rst_n`` falls stays
  high to the next edge, so the receiver still takes it. Every other write and
  read in flight is dropped, and no commit or read data is returned for it.
  SRAM contents are kept but are undefined for any address with a write that
  was accepted and not committed.
* Queues, credits, counters, status bits and THRESHOLD return to their reset
  values. The ring slave is not reset and answers every frame. Ring reads
  return the snapshot taken last before the reset until the first snapshot
  after it is copied, within 8 ring cycles after ``rst_n`` rises.
* A ring write to CONTROL or STATUS whose strobe falls while the main domain is
  in reset is held and applied when the reset ends (the last THRESHOLD, or the
  clear mask of the last writes). The strobe falls one ring cycle after the
  last of consecutive write responses. A write whose strobe falls one ring
  cycle or more before ``rst_n`` falls is applied before the reset and undone
  by it, and one whose strobe falls later is applied either then or when the
  reset ends. A STATUS clear applied when the reset ends also clears a bit
  that its condition set in the two clk cycles before.
* If the main domain sees ``ring_rst_n`` low while it is still in reset, as at
  power-up, every write answered before then is dropped, held or not. A ring
  reset that begins within 3 clk cycles of the end of ``rst_n`` can go either
  way, and the ring master must then write again.

``ring_rst_n`` alone:

* ``ring_ready`` falls at once, so no frame is accepted until two ``ring_clk``
  edges after ``ring_rst_n`` rises. Frames in the slice's two ring registers
  are dropped.
* The main domain is not affected: THRESHOLD, counters and status keep their
  values, and traffic on the write and read links goes on.
* A write to CONTROL or STATUS whose response has left is applied in full, even
  if the ring reset follows in the next cycle. A write whose response is
  dropped by the reset is not applied. A ring reset never clears a status bit.
* The ring side loads its copy of the snapshot in every cycle of the reset, so
  reads after it return the main domain's latest snapshot.
* Frames in the slice's registers are dropped. In normal use ``ring_rst_n`` is
  common to every slice of a ring; after a reset of one slice alone the ring
  master must time out and resend the requests it had in flight.

Clock-domain crossings
----------------------

Only the register block crosses between the domains, in ``rwpb_csr_cdc``.

================================  ==========  ==============================================
crossing                          direction   scheme
================================  ==========  ==============================================
CONTROL write (THRESHOLD)         ring to     staged value held in the ring domain and a write
                                  main        strobe flop, the output register's valid for a
                                              CONTROL write response; the main domain
                                              synchronizes the strobe and loads the value when
                                              it falls
STATUS clear mask                 ring to     the same with its own strobe; the staged mask is
                                  main        the union of the masks of consecutive writes
ring reset                        ring to     the ``ring_rst_n`` pin, synchronized; it
                                  main        qualifies the strobes after power-up
register snapshot                 main to     two-phase request and acknowledge; the main
                                  ring        domain captures counters, status, flags and
                                              THRESHOLD while a request is open, and the ring
                                              domain loads its copy when the acknowledge
                                              matches the request, then changes the request
reset                             each        ``rwpb_reset_sync``
================================  ==========  ==============================================

The strobe rises at the ring edge that loads the write's response and falls at
the first ring edge that loads no write to its register, so writes in
consecutive ring cycles act as one (the last THRESHOLD, or the union of the
clear masks). Because the strobe is the response's own valid flop, a ring reset
at that edge keeps or drops the response and the strobe together. The staged
value loads from the output register at the next edge, and only if the
response was loaded there. The flop that joins the masks of consecutive STATUS
writes records the strobe at the previous edge and has no reset, so a reset
never splits a burst. The staged value is not reset, so a strobe that a ring reset cuts
off still applies the last write whose response left. The staged value last
changes at the edge where the strobe falls, and the main domain reads it two
synchronizer stages later, within 4 ``clk`` cycles of the fall. It cannot
change again until one ring cycle after the next strobe rises. Each crossing's
data is bounded to one ``clk`` period by the constraints.

The main domain acts on a fall only if it has seen the strobe low while the
synchronized ``ring_rst_n`` pin was high. At power-up a strobe can start high and
fall when the ring reset reaches it, and this rule keeps it from loading a
staged value that no write put there. A fall seen while the main domain is in
reset is recorded and applied when the reset ends, once two samples of the
strobe are low, since a staged value changes only one ring cycle after its
strobe rises. The armed flop and the record are cleared only while both
domains are in reset, as at power-up. The clear pulses are registered, so a
sticky bit is cleared one ``clk`` cycle after the fall is seen.

The snapshot completes in about 3 ring cycles and is repeated as long as the
ring clock runs. The main side's acknowledge flop and both synchronizers of
the handshake have no reset, so a reset of one domain alone never makes the
main domain capture while the ring domain loads its copy. The acknowledge holds while
the main domain is in reset, so the ring side waits on its next request and the
main domain, which captures while the request is open, takes the registers'
reset values. While both domains are in reset, the main domain captures in
every ``clk`` cycle and the ring side loads its copy in every ring cycle, so
after power-up both hold the reset values before ``ring_ready`` rises. The
main domain judges this from the ``ring_rst_n`` pin, which it sees two ``clk``
edges after it rises, and the ring side loads its copy until two ring edges
after it rises, so the last copy is made while the snapshot stands still. The ring
side also loads its copy in every cycle of a ring reset alone, which keeps the
main domain's latest snapshot.

Clock gating
------------

Most of the block's flops load under an enable or hold no transfer in most
cycles: the write-queue slots, the encoder's piece registers, the SRAM write
data and read capture registers and the decoder's pipeline. Without gating,
each of them loads through a recirculating multiplexer or takes a new value at
every edge. Each such group of about 16 flops or more is clocked through an
integrated clock gate in the wrapper ``rwpb_clock_gate`` (one
``ICGx2_ASAP7_75t_R``: a latch that is open while the clock is low, followed by
an AND). The wrapper's ports are ``clk``, ``enable``, ``test_enable`` and
``gated_clk``; ``enable`` goes to the cell's functional enable and
``test_enable`` to its test enable.

Gated groups
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 14 8 6 48

   * - group
     - unit
     - flops
     - gates
     - enable (sampled at the edge that loads the group)
   * - write-queue slot s of a bank: address and data
     - ``rwpb_bank``
     - 137 each
     - 30
     - ``push`` (the encoder's valid flop) and the bank's one-hot tail flop ``tail[s]``
   * - encoder piece registers, one gate for each 128-bit piece, the address with piece 0
     - ``rwpb_encoder``
     - 777
     - 6
     - ``in_valid``, the port register's valid flop
   * - SRAM write data of a bank
     - ``rwpb_bank``
     - 128 each
     - 6
     - ``queued``: the tracker's occupancy flop for one or more entries (``level[0]``) of that bank
   * - read capture register of a bank
     - ``rwpb_bank``
     - 128 each
     - 6
     - ``read_done``: a new flop in the bank, loaded at every edge with (an SRAM enabled and write
       enable low) from the bank's command flops
   * - decoder alignment (tag and mask)
     - ``rwpb_decoder``
     - 44
     - 2
     - ``issue_valid`` (tracker flop) for the first stage, ``align_valid[0]`` for the second
   * - decoder input register
     - ``rwpb_decoder``
     - 788
     - 7
     - ``align_valid[1]``; one gate for each piece, one for the tag and pattern
   * - syndrome register: tag, S_P, S_Q, the four data pieces, the coefficients c1 and c2 as
       eight multiples each, and the two one-hot missing-piece selects
     - ``rwpb_decoder``
     - 920
     - 8
     - ``input_valid``
   * - output register (``rd_data`` and ``rd_tag``)
     - ``rwpb_decoder``
     - 528
     - 5
     - ``syndrome_valid``; one gate for each 128-bit piece, one for the tag
   * - main side of the register snapshot
     - ``rwpb_csr_cdc``
     - 87
     - 1
     - the capture condition: synchronized request differs from the acknowledge flop, or both
       domains are in reset
   * - WAITS counter
     - ``rwpb_csr_cdc``
     - 16
     - 1
     - ``read_wait_q`` (a flop), or the main domain's reset, so that the counter's synchronous
       clear gets its edges
   * - SRAM macro clock, one gate in each macro's wrapper (see SRAM clocks)
     - ``rwpb_sram``
     - one macro
     - 12
     - the macro's own command flop ``sram_ce[m]`` in the bank, the flop that drives its ``ce_in``

About 84 gates (72 for flops, 12 for macros) and 8,800 flops in all; the exact count and the
share of flops behind a gate are in the run records. Each gate drives one group, and no gate
drives more than about 140 flops.

SRAM clocks
~~~~~~~~~~~

The macro's model charges 1.345 pJ of internal power at each clock
transition, rising and falling, whether or not ``ce_in`` is high (2.69 pJ a
cycle, 2.85 mW at the 943 ps period). In the power check's instance table of
the sign-off run ``release_1_0`` (release 1.0, ungated macros) each of the
twelve macros draws 2.87 mW of internal power, 34.5 mW in all, a third of the
block's power. In the sustained workload about five of the twelve macros
operate in a cycle (six pieces written every two cycles, and four banks read
every two cycles), so most of those edges are idle. Gated, the macros should
draw about 14.4 mW, a saving of about 20 mW. These figures rest on the
macro's typical-only model and are estimates.

Each macro is therefore clocked through a gate in its wrapper, whose enable is
the bank's command flop for that macro (``sram_ce[0]`` or ``sram_ce[1]``), the
same flop that drives the macro's ``ce_in``. The flop loads at edge n-1 and the
gate's latch passes it while the clock is low, so the macro sees edge n
exactly when it samples ``ce_in`` high at edge n. In ``func`` every rising edge
at a macro's clock pin has ``ce_in`` high, and every operation gets its edge.
The enable is never the bank choice itself, so the gate adds no flag path.
Back-to-back operations of one macro keep the gate open over several edges.

Reset clears the command flops at its first edge, so an operation loaded
before reset completes at that edge. From the second edge of reset until the
first operation after it, a macro sees no edge.

Between operations ``rd_out`` now holds the word returned by the macro's last
operation (for a write, the row's previous contents), where the model drove it
unknown after an idle edge. The bank loads its read capture register only in
the cycle after a read (``read_done``), and takes the macro from
``capture_upper``, a flop loaded with the macro of the bank's last operation at
the same edge as ``read_done``, so no visible value changes. A capture one
cycle late, or from the other macro, no longer shows as unknown data, so the
RTL test of the gates checks reads followed by an idle cycle, by a write to
the same macro and by an access of the other macro.

The gate is the x5 cell of the kit (``ICGx5_ASAP7_75t_R``, parameter ``DRIVE``
of the wrapper). Into a macro's clock pin (about 25 fF) the x2 cell takes
about 100 ps at SS and gives a slew near the macro's 227 ps limit; the x5 cell
takes about 60 ps.

Left ungated, with the reason:

* The write and request port registers (521 and 25 flops). The interface
  notes put no logic between a pin and its flop. Gated by the accept, they
  would take the valid pin's path into a gate; gated by ``wr_ready`` or
  ``req_ready`` alone (flops), they would still load in nearly every cycle of
  the workload, because the ready is high whenever a credit or a place is left.
* The tracker's request buffer (two entries of 25 bits). Its load enable
  depends on whether the head request issues, that is on the bank choice, so
  it would be a flag path with less than the 120 ps that change 1 needs.
* The SRAM address and command flops (11 per bank): too few, and their enable
  is the bank choice.
* Every flop whose enable is the bank choice: the choice's own state, the bank
  command flops and the read pipeline's pattern register.
* The commit FIFO (nine bits an entry), the counters that count most cycles of
  the workload (the IO counter), state machines, synchronizers and every flop
  of the ``ring_clk`` domain, where the clock runs at a tenth of the rate.

Enables and timing
~~~~~~~~~~~~~~~~~~

Every enable is a flop output, or one gate from flop outputs (``push`` and
``tail[s]``). None depends on the bank choice, an expired flag or a full flag,
so the gates add no flag path. A register group's gate has its clock pin on the
``clk`` tree and its registers hang below it, so the gate is clocked before its
registers by its own delay and the branch below it, about 60 to 90 ps. An SRAM
gate is clocked earlier still (see Clock tree). The gating setup
check at SS keeps at least 100 ps of slack on every gate.

Behaviour that a gate changes is limited to values that a valid bit
qualifies, except at one output: ``rd_data`` and ``rd_tag`` now hold the last
read's values until the next read, where they took the syndrome register's
contents at every edge before. The interface notes give that as the outputs'
behaviour, and the bench checks it.

Reset does not pass through a gate. The enables are reset (or, for
``queued`` and the tail, come from reset flops), so a gated group loads at the first edge of reset at most once more (for an
enable that was high before reset) and then holds its value until its next load; those groups are data
that a valid bit qualifies, and have no reset.

Test
~~~~

``test_enable`` of every gate is the ``scan_en`` port. In shift (``scan_en``
high) every gate is open, so every gated flop shifts at each edge with the
chains, and every macro sees every edge, as it did before its gate; the macros
are not on a chain, and their contents are undefined after a shift. In capture (``scan_en`` low, ``test_mode`` high) each gate follows
its functional enable, which the chains have just loaded; the latch inside
the gate is not on a chain. In ``func`` the constraints hold ``scan_en`` at 0.

Clock tree
~~~~~~~~~~

The ``clk`` tree drives the registers, the clock pins of the register groups'
gates and the trees below those gates, balanced together: skew at most 30 ps
and insertion under 300 ps at every register at SS. Each such gate is placed by
the registers it drives: before the tree is built, each such gate moves to the
mean place of its flops and takes the SLVT cell of its footprint
(``ICGx2_ASAP7_75t_SL``), since the gate is a stage on the clock path of most
registers and the tree is built from SLVT buffers. With the RVT gate that the
RTL instantiates, the routed tree of A0 put its latest register at 317 ps at
SS.

After routing, the tree is evened out by threshold voltage alone, with no cell
moved and no wire changed. A register-group gate whose latest register comes
more than 12 ps after the registers' mean at SS takes the SLVT cell of its
footprint. Then a leaf (a buffer or a gate that drives registers alone) whose
earliest register comes more than 10 ps before the mean takes the LVT cell,
and, where that leaves its earliest register still so early, the RVT cell.
The port registers and the SRAM clock pins, which are early on purpose, are
left out of the mean and of these rules. The tree builder balances branches by
its own estimate of the wires, and the routed branches spread further. The
sign-off run, the views and the own checks all read the database after the
swap; a late change never runs the step again, since a metal-only respin may
not swap cells.

Two kinds of sink are clocked early on purpose, and the tree builder builds
their lead as part of the tree from a negative latency on their pins:

* The twelve SRAM clock pins, behind their gates (the x5 gate and a buffer
  below it take about 60 to 90 ps at SS), 50 ps before the registers' mean at
  SS as asked; the layout reaches 35 to 49 ps at SS and 25 to 35 ps at FF.
  Every SRAM input pin needs about 58 ps of hold at FF (50 ps of the macro's own
  and the 8 ps uncertainty); clocked with the registers, the write data took a
  hold buffer on most of its 1,536 pins. The early SRAM clock gives most of
  that hold from the tree, and the SRAM input paths, which are register to pin
  with a few gates, give up the same amount of setup slack; the SRAM read-out
  paths gain it. A larger lead makes the rest of the tree later: asked for
  55 ps, the latest register came to 308 ps at SS.
* The write and request port registers (548 flops), 20 ps before the mean as
  asked: 9 to 21 ps at SS and about 7 at FF in the tree step's estimate, and
  17 to 30 ps at SS and 5 to 15 ps at FF with the routed wires (own timing
  check, release 1.1 layout). Their inputs have a minimum delay
  of 0 from the registers' mean arrival (the port reference), and the late
  derate on their own clock made nearly every one of them take a chain of hold
  buffers (1,860 buffers at release 1.0). They are listed for sign-off as
  registers clocked apart on purpose, and the skew target does not count them.

The tree step reports the lead of every macro and the spread of the port
registers' leads at SS and FF. Each SRAM gate stands beside its macro's clock
pin, and nothing else hangs on the gate's output.

Scan order
~~~~~~~~~~

The chains are stitched after the first placement, gate by gate within each
stripe, and again once the tree stands: each chain then takes its own flops in
the order in which a depth-first walk of the tree meets their leaves, so that
a shift step stays under one leaf where it can, and otherwise passes to a
sibling branch, whose clock shares most of its path. A synchronizer's second
stage still follows its first, and each chain keeps its flops, its length and
its port buffers. Shift paths between branches that share only the upper tree
took 758 hold buffers before this second stitching and 90 after it (run
records). The chain's first and last flops stay those of the first stitching,
so the paths from ``scan_in`` and to ``scan_out`` keep their length; they lie
where the walk of the stripe puts them, up to about 240 um from the scan
ports, which stand together near the middle of the south edge.

Late changes
------------

After A0, the metal-only A1 respin adds two changes from spare cells, with
placement frozen. A0 carries their hooks.

1. A bank with a full write queue leaves the read set as if its timer had
   expired: readable = not expired and not full. The full flags are kept
   registers in the tracker, and six spare groups lie within 5 um of the
   flags.
2. STATUS bit 2 (WAIT_SEEN) becomes a sticky bit, set in each cycle in which
   the head read waits for four readable banks and cleared from the ring,
   with set winning over a clear in the same cycle. A0 has the wait signal as a
   register (``read_wait_q``, which the WAITS counter counts),
   the clear strobe with its staged mask bit 2 and its one-cycle clear pulse
   in the main domain, and the snapshot bits for STATUS bit 2 on both sides,
   which A0 loads with 0. These registers are kept through synthesis, because
   every spare flop is on ``clk`` and A1 cannot add a ``ring_clk`` flop. A1
   adds one spare flop on ``clk`` near the tracker and its set and clear gates.

Every input pin of the SRAMs needs about 58 ps of hold at the fast corner
(50 ps of the macro's own and the 8 ps uncertainty), more than a scan flop's
clock-to-output. The SRAM clocks are therefore taken early from the tree
(see Clock tree), and the flow adds hold buffers only where that is not
enough.

Floorplan
---------

The die is a rectangle of about 3:2. The macro stack fixes the core height:
two rows of 84 um macros and a 16 um channel give 184.68 um (684 rows). The
width was set once, at the RTL freeze, from the synthesized area, so that
cells and macros filled 48% of the core at the first placement:
(cell area + 16,854 um2) / (0.48 x 184.68 um). That outline is now frozen and
the flow takes it as fixed numbers:

========  ===================  ==========
outline   size (um)            area (um2)
========  ===================  ==========
die       265.63 x 189.00      50,203
core      261.31 x 184.68      48,259
margin    2.16 on every side
========  ===================  ==========

Clock gating removes the write queues' recirculating multiplexers, so the
utilization at the first placement is below the 48% that set the outline; the
floorplan check reports it against this outline.

* The twelve macros (16.72 x 84 um, pins on the west face in M4) stand in two
  rows flush with the north and south core edges. Each bank is one column,
  macro 0 in the south row and macro 1 in the north row.
* Columns are paired face to face (B0|B1, B2|B3, B4|B5) around a pin channel of
  about 20 um that holds both banks' queues and registers. Pairs stand back to
  back with a 4 um gap. Each macro's pins face its pair's channel.
* The west region (about 50 um) holds the write link register and the encoder,
  the east region (about 50 um) the decoder and the output register. The
  tracker, commit and ring logic sit where the middle channel crosses the
  B2|B3 channel.
* Write link pins are on the west edge, read data on the east edge, request,
  commit, clock and reset on the north edge over the B2|B3 channel, ring and
  test pins on the south edge over it.
* Signals use M1 to M7. Every third M7 track is left free across the whole
  block for the chip's through-routes, and M8 and M9 carry only power.

Speed grade
-----------

The speed grade ``rainwater_pb_g12`` is the slice at 1.20 GHz for a faster
line card. It is a level of its own beside A0 and A1, which keep their
release 1.1 layouts and figures. It has the same top module, RTL and
``WQ_DEPTH`` as A0 at release 1.1, and the same outline, pin positions, macro
rows, power grid, reserved M7 tracks and scan chains, so that it drops into
the chip's slice sites. Its cycle behaviour at the ports is A0's: no pipeline
stage is added, and the locked testbench and reference model judge it as they
stand, with the bench's clock at the grade's period. The grade has A0's
function: neither late change of A1 is in it, and a respin of the grade would
be a level of its own.

Clocks, modes and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =======================  ===================================
item               A0                       speed grade
=================  =======================  ===================================
``clk``, func      943 ps                   833 ps (1.20 GHz at SS, 0.63 V, 100 C)
``ring_clk``       10 ns                    10 ns
shift              10 ns, both clocks       10 ns, both clocks
uncertainty        30 ps setup, 8 ps hold   30 ps setup, 8 ps hold
derate             5%, 10% on the SRAM      5%, 10% on the SRAM
write link         380 ps                   336 ps
read request       425 ps                   376 ps
read data          470 ps                   416 ps
commit             380 ps                   336 ps
ring ports         4.0 ns                   4.0 ns
scan ports         40% of the period        40% of the period
reset, crossings   one ``clk`` period       one ``clk`` period
=================  =======================  ===================================

Each functional port budget keeps its share of the period, rounded up to the
picosecond. The grade's functional constraints are its own file; the shift
constraints are A0's, since shift runs at 10 ns in both. Setup is judged at SS
and hold at SS and FF in both modes.

The stage budget is about 630 ps of logic and wire: 833 ps less 30 ps of
uncertainty, about 140 ps of clock-to-output and setup, and the 5% derate.
Every setup slack of A0 falls by 110 ps at 833 ps, so A0's routed +135 ps
becomes about +25 ps. The stages to close are the decoder's, from the
syndrome registers through the GF multipliers to the output register, and
the tracker loop, whose change-1 paths (see Age timer and flags) keep their
120 ps at SS. The SRAM
stages keep over 500 ps.

Goals of the grade: 306 Gb/s each way (one cell every two cycles is
307.3 Gb/s at 833 ps), read latency at most 8 cycles, die at most 50,210 um2,
power at most 105 mW with 4.53 mW assumed for each SRAM (4 mW scaled with the
access rate), standard-cell area at most 6,300 um2, SLVT at most 28% of the
cells, static drop at most 3% on each rail.

How the grade closes
~~~~~~~~~~~~~~~~~~~~

The grade closes its stages in the layout: the same synthesis script, run at
833 ps in its own build folder, then placement, timing repair, the tree,
routing and repair on the routed database, with sizing and threshold voltage
on the stages that need them. The pins are placed from A0's committed
abstract before the pin placer runs, so the grade's pins equal A0's in layer
and place. An RTL change for the grade would need a report that no layout
change closes the path, would have to sit behind a parameter that A0 leaves at
its present value so that A0's netlist and sign-off stay as they are, and
would keep the cycle behaviour that the locked testbench checks. None was
needed.

Margins at SS are those of A0:

* the change-1 paths, every path from the full and expired flags (see Age
  timer and flags), keep at least 120 ps of setup slack; the loop's other
  paths take the common margin;
* every clock gate's enable keeps at least 100 ps. The enables lose 110 ps
  with the period if their paths stay as in A0 (163.7 ps would become about
  54 ps). Synthesized and repaired at 833 ps, they keep more than 100 ps with
  the gates at their flops' mean place, as in A0, so no gate is moved toward
  its enable; the SRAM gates stay beside their macros;
* the clock tree keeps skew within 30 ps and insertion under 300 ps. The
  port registers are asked 20 ps ahead, as in A0. The SRAM clock pins are
  asked 45 ps ahead, where A0 asks 50: with A0's pins and 50 ps, the grade's
  latest register came to 305 to 330 ps at SS in every tree tried, and with
  45 ps to 292 ps. The smaller lead leaves a little more hold to the buffers
  at the SRAM inputs, and gives the same picoseconds of setup back to the SRAM
  input paths. A larger lead would close nothing, since the SRAM stages keep
  over 500 ps;
* the tree has A0's settings: the SLVT gates, A0's skew bound and the
  evening by threshold voltage after routing. The RVT x5 gates, x24 trunk
  buffers and skew bound of 12 ps that the grade had before put its latest
  register at 315 ps at SS on the layout of the repaired RTL;
* after the evening, the routed layout gets the derivatives' input hold step
  (Narrow derivative, Input hold): on the new tree the repairs had left
  ``scan_in[7]`` 3.4 ps short of hold at FF.

Spares are of A0's types, with the six change-1 groups at the flags. The grid
is sized to at least 3% of the grade's own standard-cell area, not to A0's
fixed 187.8 um2, which falls under 3% above about 6,260 um2; each type lies
within 20 um of every tracker, queue and decoder cell. The grade's cells grow
by about 9% after global placement, where the grid is sized; like A0's, it
aims at 3.4% of the cell area then, and its pitch shrinks in steps of
0.25 um, so that the grid stops near that share. Both late changes are
tried on a copy of the routed grade database by A0's scripts, as a trial and
not a level: spares only, placement frozen, equivalence with the patched RTL,
setup met at 833 ps on the changed loop, and the layer comparison clean.

Views
~~~~~

The grade is delivered with its own GDS, abstract (its pins equal A0's in
name, layer and shape), timing models at SS, TT and FF, netlist, parasitics,
constraints of both modes (functional at 833 ps, shift at 10 ns, written by
the timer on the grade's layout with the port reference resolved) and
spare-cell map, each named
``rainwater_pb_g12`` where A0's is named ``rainwater_pb``. Each input's
setup and hold in the timing models is within 2 ps of the timer's on the
delivered netlist at each corner; where an input's shortest path would run
through a cell's arc from one output to another (a full adder's carry to its
sum), which the model writer drops, the layout puts a hold delay cell ahead of
that cell. The macro in the
abstract and the cell in the models keep the module's name, ``rainwater_pb``,
so a chip uses one grade or the other in a slice site, not both under one
name.

Narrow derivative
-----------------

The narrow derivative ``rainwater_pb_n80`` is the slice for a line-card chip
whose column of sixteen slices is 20% narrower. It is a fourth level beside
A0, A1 and the speed grade, which keep their release 1.2 layouts and figures.
It has the same top module, RTL, ``WQ_DEPTH``, clocks, modes, port budgets,
constraint files and function as A0 at release 1.1: the same synthesized
netlist goes into a narrower site. The locked testbench and reference model
judge it as they stand. A respin of the derivative would be a level of its
own.

Outline
~~~~~~~

The site is this level's own outline requirement. It replaces the 3:2 aspect
and the 48% starting utilization of the requirements for the derivative
alone, as the chip's narrower column demands; A0, A1 and the speed grade keep
them. The project's floorplan check takes each level's outline, aspect and
utilization from that level's layout settings and reports the derivative
against its own figures.

========  ===================  ==========
outline   size (um)            area (um2)
========  ===================  ==========
die       212.49 x 189.00      40,161 (80% of A0's 50,203)
core      208.17 x 184.68      38,445 (3,855 sites wide)
margin    2.16 on every side
========  ===================  ==========

The macro rows, the middle channel and the core height are A0's, so only the
width shrinks. A0's cells and macros at its first placement (about
22,780 um2) fill about 59% of this core, against 47% in A0, and the free area
between the macros falls from 31,404 to 21,591 um2. The block stays
wire-bound: the congestion, not the cell area, decides whether the outline
closes. The main horizontal flows are A0's bits over a shorter width: 512
write bits east from the encoder to banks 2 to 5, and the read buses west to
east into the decoder, on M6 over the macros and on M2 to M6 through the
middle channel.

Floorplan
~~~~~~~~~

A0's arrangement (three face-to-face pairs of 2 x 16.72 um around 20 um pin
channels, 4 um gaps) takes 168.32 um of the core and leaves 19.87 um (368
sites) for each of the west and east regions, against 46.44 um in A0. The
first layout trial keeps that arrangement, with the macro script's floor for
a side region made a setting of the level, and A0's placer density of 0.45.
Its placement and global route, with their figures in the derivative's
closure record, decide between narrower pin channels or gaps, a shifted pair,
and part of the decoder's first stage in the B4|B5 channel; narrowing the
B2|B3 channel also narrows the north and south pin regions and the tracker's
room. Each region is given the room that its unit needs, from each unit's
placed area measured in A0, at a density that the router can serve; the
congestion map is read at every global route by layer and region.

Pins
~~~~

The west and east edges keep A0's length, so the write link and read data
pins take A0's positions along those edges and A0's layers, from A0's
committed abstract, and the chip's wiring to those edges does not change.
A0's north and south pins (x from 124.8 to 140.8 um) would lie over bank 3 in
the narrow core, so those pins keep A0's order, layers and spacing and are
moved as one group over the derivative's B2|B3 channel; the count of pins on
each edge is checked. The views check compares the west and east pins with
A0's abstract, and the north and south pins with the table in the Rainwater-PB
integration notes.

Power, tracks and margins
~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid, the reserved M7 tracks (every third, across the whole block),
the layers (signals M1 to M7, power on M8 and M9), the scan chains (eight on
``clk``, one on ``ring_clk``) and the clock structure are A0's, built for the
new width by the same scripts. The twelve SRAMs keep their 48 mW in the same
macros, but the other 40 mW or so of A0's 88 mW moves into 31% less free
area, and into side regions 2.3 times denser if the encoder and decoder stay
there; A0's 0.93% of static drop scaled by that factor is about 2.2%. The
drop is judged from the layout, must stay within 3% on each rail, and the
integration notes give the chip the rest of the 3% at the block's M9 pins.

The margins at SS are A0's: every setup path met at 943 ps with 5% OCV and
30 ps of uncertainty, hold at SS and FF in both modes, at least 120 ps on the
change-1 paths (see Age timer and flags), every clock gate's enable 100 ps,
skew within 30 ps and insertion under 300 ps, and the SRAM and port-register
clock leads as in A0. Spares take at least 3% of the derivative's own
standard-cell area, each type within 20 um of every tracker, queue and
decoder cell, with the six change-1 groups at the flags. Both late changes
are tried on a copy of the routed derivative by A0's scripts, as a trial and
not a level: spares only, at most 30 gates each, placement frozen,
equivalence with the patched RTL, the flag paths met at 943 ps, and the layer
comparison clean.

An RTL change for the derivative would need a report that no layout change
closes the path, would have to leave A0's and the grade's netlists unchanged,
and would keep the cycle behaviour that the locked testbench checks. None was
needed.

How the derivative closes
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's netlist is A0's: the build takes A0's synthesized netlist,
since the RTL, constraints and synthesis script are the same, so the two
cannot differ. The first layout kept A0's arrangement with 19.87 um side
regions and A0's placer density of 0.45. It placed 59.4% of the core, ended
global routing with no gcell edge over its tracks and setup met, and routed
with no violation. The placer moved about a third of the decoder
(586 um2) into the B4|B5 channel by itself, and the vertical layers there
carry most of the edges over the derated capacity. Narrower channels or gaps
and a shifted pair were therefore not needed, and the arrangement is A0's.

The layout differs from A0's in these settings:

* each register group's gate is the SLVT x5 cell and each trunk buffer of
  the tree the x24 cell, which keeps the latest register under 300 ps at SS
  (297.8 ps with A0's gates and no trunk buffers); the skew bound is 20 ps,
  since a bound of 12 ps made the builder balance with 2.5 times the trunk
  buffers and took the latest register to 324 ps;
* the spare grid is sized at 3.5% of the placed cells, so that the spares
  stay over 3% of the final cell area;
* the routed tree is evened out by threshold voltage as in A0, ahead of the
  input hold step;
* the repair after global routing keeps a 10% margin on the slew limit,
  because detailed routing took one long write-link net from its input
  buffer to 325 ps against the 320 ps limit. The same margin at every repair
  grew the cells by 2%;
* the routed layout gets an input hold step (Input hold, below).

The figures of the closing run are in the derivative's closure record.

Goals: 270 Gb/s each way, read latency at most 8 cycles, die at most
40,162 um2, power at most 95 mW with 4 mW assumed for each SRAM, standard-cell
area at most 6,100 um2, SLVT at most 28% of the cells, static drop at most 3%
on each rail.

Input hold
^^^^^^^^^^

Every write-link and scan input reaches its register through one input
buffer, and the port registers are clocked early on purpose, so these paths
carry their hold margin at FF in one or two short nets. The repairs before
routing work from estimated wires, which put more than twice the extracted
capacitance on those nets, so they saw 20 ps of hold where the routed layout
kept 1 to 6 ps. A wider margin on the last repair is no fix: at 30 ps it
added thousands of buffers. After routing, the finish therefore extracts the
routed layout, times each input of ``wr_valid``, ``wr_addr``, ``wr_data`` and
``scan_in`` at FF from the register that sign-off counts the port delays
from (the one nearest the registers' mean clock arrival), and gives each
register pin under 14 ps a hold delay cell (``HB1xp67``, RVT) beside it.
Only the new cells move; the fillers around the register make room for
them, only their nets and the nets that lost a register pin are routed
again, and the step stops if the router leaves more violations than the
route stage did. The 14 ps leave room for sign-off's extraction, which read
up to 3 ps less on these paths, and for the delivered views, which read a few
ps less again. The views and the sign-off run read the layout after the step.
The new cells lengthen these paths at SS too; the step does not judge
their setup, which the sign-off run and the own timing check do. The
same step runs in the memory derivative after its threshold-voltage step
(Memory derivative, How the derivative closes). A late change on either
derivative is a metal-only respin, which adds no cell, so it never runs the
step again.

Views
~~~~~

The derivative is delivered with its own GDS, abstract, timing models at SS,
TT and FF, netlist, parasitics, constraints of both modes and spare-cell map,
each named ``rainwater_pb_n80`` where A0's is named ``rainwater_pb``. The
macro in the abstract and the cell in the models keep the module's name,
``rainwater_pb``.

Memory derivative
-----------------

The memory derivative ``rainwater_pb_m64`` is the slice for a chip whose
memory set offers the 256x64 macro (``fakeram_256x64``) and not the 256x128.
It is a fifth level beside A0, A1, the speed grade and the narrow derivative,
which keep their release 1.3 layouts and figures. It has A0's top module,
function, ``WQ_DEPTH``, clocks, modes, port budgets, outline and pins, so it
takes the same slice outline and pin positions on the chip. In the RTL only
the SRAM wrapper changes, and the locked testbench and reference model judge
the level as they stand, with the project's own behavioural model of the
256x64 macro.

Macro
~~~~~

=====================  ==================  ==================
                       ``fakeram_256x128``  ``fakeram_256x64``
=====================  ==================  ==================
size (um)              16.72 x 84.0        16.72 x 42.0
area (um2)             1,404.5             702.2
signal pins            267                 139
words x bits           256 x 128           256 x 64
clock to output (typ)  218 ps              218 ps
setup and hold (typ)   50 ps               50 ps
energy a clock edge    1.345 pJ            1.345 pJ
=====================  ==================  ==================

Both macros have their signal pins on the west face on M4 (data low to high
from the bottom, then address, ``we_in``, ``ce_in`` and ``clk`` at the top),
M4 supply stripes across them, obstructions on M1 to M4, no write mask, no
GDS and a typical-only Liberty view. The behavioural model
(``tb/models/fakeram_256x64.sv``) is written from the Liberty view and the
LEF pin list and behaves as the 256x128's: a write replaces the word,
``rd_out`` shows the word held before the edge after every operation, and an
edge with ``ce_in`` low leaves ``rd_out`` unknown.

Wrapper and clock gates
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's ``rwpb_sram`` is a file of its own (``rtl/m64/rwpb_sram.sv``)
with A0's module name and ports, named only by this level's file list, so the
bank and everything above it are A0's. Each of A0's twelve wrappers, one
address half of one bank, holds two macros side by side in bits. Every access
therefore clocks two macros: 24 macros, four in each bank.

================  ==================================================
instance          contents
================  ==================================================
``u_macro_low``   ``fakeram_256x64``, bits 63:0 of ``wdata``/``rdata``
``u_macro_high``  ``fakeram_256x64``, bits 127:64
``u_gate_low``    x5 clock gate into ``u_macro_low/clk``
``u_gate_high``   x5 clock gate into ``u_macro_high/clk``
================  ==================================================

Both macros share ``addr``, ``we`` and ``ce``. Both gates take the wrapper's
``ce``, the bank's registered command flop that drives ``ce_in``, as their
enable and ``test_enable`` as their test enable, exactly as A0's single gate
does (see SRAM clocks). There are 24 SRAM gates. One gate for both macros of
a wrapper would drive two clock pins 42 um apart, about 56 fF against 25 fF;
its delay at SS would rise from about 65 to about 110 ps and the far pin
would add about 23 ps of wire, so the SRAM branch, already the latest of the
tree with A0's insertion at 295 ps of 300, would grow by 40 to 65 ps. Each
gate is placed beside its own clock pin, and every macro gets A0's SRAM
clock lead (35 to 49 ps at SS).

Floorplan and stacking
~~~~~~~~~~~~~~~~~~~~~~

A0's arrangement stays: two macro rows, the middle channel, three
face-to-face pairs around 20 um pin channels, 4 um gaps and 46.44 um side
regions. Each of A0's 84 um macro places holds a stack of the two 42 um
macros of one address half, in the same column and with the same
orientation (A0's orientation for that place), the low bits' macro against
the core edge. The macro area stays 16,854 um2, and the core fill at the
first placement stays about 47%.

The two macros of a stack cannot abut. The lower macro's top M4 supply
stripe and the upper macro's bottom one are 0.096 um wide, and M4 asks
0.072 um of space beside a wire wider than 0.025 um, where abutted macros
leave 0.048 um. The upper macro therefore sits one M4 pitch higher, at
42.048 um above the lower one, still on the M4 track grid, which leaves
0.096 um between the stripes. Each column's stack is 84.048 um tall, and the
middle channel is 16.584 um (A0: 16.68). The macros have no GDS, so the
sign-off DRC cannot see this space, and the floorplan check holds the gap on
every stack from the macros' own supply shapes.

Each pin-channel face now carries 278 signal pins over 84 um instead of 267:
the second macro's address, enables and clock. The data pins of a queue's
two bit halves lie beside their own macros, the low half's 128 data pins in
the outer 42 um and the high half's in the inner 42 um.

Constraints and settings
~~~~~~~~~~~~~~~~~~~~~~~~

A0's constraints derate the SRAM by its library cell's name, so the level has
its own ``func`` and ``shift`` constraint files, equal to A0's except that the
SRAM's 10% derate names ``fakeram_256x64``. The synthesis, equivalence,
outline, macro placement, power grid, abstract, timing model, constraint
check and ECO timing scripts, and every own check, take the macro's name,
LEF and Liberty from the level's layout settings (``SRAM_MACRO``), and the
macro placement and the floorplan check take the stack from
``MACRO_STACK`` and ``STACK_GAP``. The clock tree's step that
asks the SRAM clock pins to be early finds the macros by class and stops
unless it finds twelve places of ``MACRO_STACK`` macros, since a macro that
it missed would take hold buffers on its inputs without a word. The scripts
keep A0's values as their defaults: A0's synthesized netlist is unchanged,
and A0's, A1's, the grade's and the narrow derivative's layouts must come out
of a clean build equal to release 1.3's.

Power and current
~~~~~~~~~~~~~~~~~

Every access clocks two macros, so the macros' modelled power doubles: the
energy of their clock edges and their leakage from the typical-only Liberty
view, about 1.44 mW a macro and 17.3 mW of A0's 65.3 mW of SRAM power at
release 1.1 (the rest is the 4 mW assumed for each macro). Every SRAM power
and current figure in this section is an estimate on that view. The drop
analysis takes 4 mW for each 256x64 macro, the requirements' figure for each
SRAM macro, not halved with the width, because an access of either macro
opens a full word line and runs the same decoder and timing circuits; for
the drop this is the conservative choice. The expected workload power is
A0's 88.3 mW plus 48 mW assumed and 17.3 mW modelled for the second twelve
macros, about 154 mW, against a goal of 160 mW (A0's 95 mW plus the same
65.3 mW).

The site draws about 1.74 times A0's current through the same M9 pins. The
block keeps the requirements' 3% for its own drop on each rail and no
tighter target, because the grid's levers over the macro columns are M5 and
M6 straps on the tracks that the write bits and read buses use. The chip's
grid at the site must be sized for this level's current: the Rainwater-PB
integration notes give the current on each rail at the M9 pins and the
chip's share of the 3%, and the derivative's closure record gives the drop
predicted before the first layout from the measured maps of A0, the speed
grade and the narrow derivative.

Margins and goals
~~~~~~~~~~~~~~~~~

The margins at SS are A0's: every setup path met at 943 ps with 5% OCV and
30 ps of uncertainty, hold at SS and FF in both modes, at least 120 ps on the
change-1 paths (see Age timer and flags), every clock gate's enable 100 ps,
skew within 30 ps and insertion under 300 ps, and the SRAM and port-register
clock leads, on all 24 macros. Spares take at least 3% of the derivative's
own standard-cell area, each type within 20 um of every tracker, queue and
decoder cell, with the six change-1 groups at the flags. Both late changes
are tried on a copy of the routed derivative by A0's scripts, as a trial and
not a level: spares only, at most 30 gates each, placement frozen,
equivalence with the patched RTL, the flag paths met at 943 ps, and the layer
comparison clean.

Goals: 270 Gb/s each way, read latency at most 8 cycles, die at most
50,210 um2 (A0's outline), power at most 160 mW with 4 mW assumed for each
of the 24 macros, standard-cell area at most 6,100 um2, SLVT at most 28% of
the cells, static drop at most 3% on each rail.

An RTL change beyond the wrapper would need a report that no layout change
closes the path, and would have to leave the netlists of A0 and the other
levels unchanged.

How the derivative closes
~~~~~~~~~~~~~~~~~~~~~~~~~

No RTL change beyond the wrapper was needed. The tree has A0's gates, skew
bound and evening by threshold voltage after routing; with the RVT x5 gates,
x24 trunk buffers and skew bound of 20 ps that the derivative had before, the
layout of the repaired RTL had 31.3 ps of skew at FF and a port register
1.8 ps behind the mean there. The layout differs from A0's in these settings:

* each leaf of the tree drives at most 18 registers, and the tree is built
  from every SLVT buffer size from x4 to x24, where A0 offers the x12 and x24
  alone. With larger leaves, each register's clock on the global routes came
  26 to 67 ps later than on the placement estimate that the hold repair after
  the tree times, and the repair on the routes then took about 2,000 hold
  cells, most at the write-port registers;
* the port registers are asked 25 ps ahead, where A0 asks 20;
* setup is first repaired on the global routes, not on the placement
  estimate after the tree, whose buffering step had added about 1,200
  buffers over paths that met for three endpoints that only long wires made
  miss;
* the shift mode's reset bypass paths get their hold delay in the layout, as
  in the speed grade;
* the stacks and the level's macro (``MACRO_STACK``, ``STACK_GAP``,
  ``SRAM_MACRO``);
* after the threshold-voltage step, the input hold step of the narrow
  derivative (Narrow derivative, Input hold), which gives each write-link or
  scan input register pin under 14 ps of hold at FF on extracted wires a hold
  delay cell. The thinnest input of the delivered views was ``scan_in[0]``,
  which the open timer read at -2.2 ps before the step.

The figures of the closing run are in the derivative's closure record.

Views
~~~~~

The derivative is delivered with its own GDS, abstract (its pins equal
A0's), timing models at SS, TT and FF, netlist, parasitics, constraints of
both modes, spare-cell map and scan chain view, each named
``rainwater_pb_m64`` where A0's is named ``rainwater_pb``.

Revision B
----------

Revision B (``rainwater_pb_revb``) is the slice's next all-layer revision. It
has A0's outline, pins, clocks, modes, port budgets and constraint files, and
A1's function (both late changes). It is built as a functional ECO on all
layers of the routed A0 database: A1 wires the changes from spare cells with
every base layer frozen, while revision B takes new library cells for them,
placed and sized where the logic needs them, and leaves every spare of A0
unused where it stands. Revision B therefore carries A0's full spare grid for
its own metal fixes. A0, A1, the speed grade and both derivatives keep their
layouts. The level is a sixth one, and its name avoids ``b0``, which names
bank 0.

We chose an ECO over a new layout of the patched RTL because a new layout
would reopen closure on about 33,500 placed cells to add about twenty gates
and one flop. The ECO keeps every closed path, the clock tree, the chain
order, the spare grid and the drop map of A0, and its difference from A0 is
bounded and can be compared layer by layer.

Function and netlists
~~~~~~~~~~~~~~~~~~~~~

Revision B's RTL is A0's RTL with the two change patches of A1 applied to a
copy, and its model and testbench patch are A1's. A0's RTL, file list and
netlist stay as they are. The level's design file names the patched RTL, so
the final netlist is proved against the patched RTL itself as well as
against the patched RTL's synthesized netlist. The new cells are derived from
the patched RTL, and a synthesis error in the reference netlist cannot pass
both proofs.

The ECO derives its logic from the patched RTL as follows.

==========================  ===============================================
patched RTL                 revision B cells
==========================  ===============================================
``readable =``              per bank, a NAND2 of the expired and full flags'
``~(expired_q | full_q)``   QN (unreadable) and an inverter (readable); the
                            count's gates that read a flag move to the one
                            whose polarity they need
``wait_seen`` next state    ``NOR2(reset, AO22(~read_wait_q, ~wait_seen,
                            ~read_wait_q, clear))``, with ``clear`` an
                            inverter of the clear pulse's QN
``snapshot_wait_seen``      D from an inverter of WAIT_SEEN's QN, where A0
                            loads 0 from a tie cell; the tie cell stays in
                            place with no load
==========================  ===============================================

Here ``reset`` is the main domain's internal reset, high while asserted, taken
from the copy of it nearest ``read_wait_q``. The urgency ranking,
``expired_rise`` and the status keep reading the expired flag, as the RTL
does, because a full bank has the highest occupancy and ranks first anyway.
Where synthesis shared one gate between the count and other logic (an OR of
two expired flags, say), the shared gate moves to the count and a copy of it
(an AO22 of the same inputs) drives the readers outside the count. The
script stops where a shared gate reads the flags through another gate, or
where the copy would itself feed the count, since a one-level copy would
then carry the full flags into the ranking. A0 has no shared gate.

Change 1 in the layout
~~~~~~~~~~~~~~~~~~~~~~

Each bank's two new gates are placed beside its two flags. The NAND2 drives
three or four count inputs and the inverter, the inverter three or four count
inputs, all within a few micrometres, so x1 and x2 cells of A0's threshold
voltage serve. The paths that change 1 lengthens (flag to ``read_wait_q``
and to the read issue) must keep at least 120 ps at SS, as in A0 and A1.

Change 2 in the layout
~~~~~~~~~~~~~~~~~~~~~~

WAIT_SEEN is a new SDFH scan flop beside ``read_wait_q``, on the same clock
leaf (``clknet_leaf_63_clk`` of A0, a free ``clk`` leaf with no gate above
it). It holds its value through its D logic. Behind a gate whose enable is
the status registers' events, a wait in a cycle without such an event would
set D but get no edge, and on a ``ring_clk`` leaf the set would be an
unsynchronized crossing. Set wins over clear in the same cycle, as in A1.

The flop joins the ``clk`` chain that holds ``read_wait_q`` (chain 0),
between ``read_wait_q`` and the flop before it, which are already consecutive
in it: it shifts in what ``read_wait_q`` shifted in, and ``read_wait_q``
shifts in its output. The flops on either side keep their own output and
scan input nets, so a spare flop next to ``read_wait_q`` keeps every
connection of A0's spare map. Chain 0 grows from 1,258 to 1,259 flops and,
because an SDFH shifts out its complement, turns from non-inverting to
inverting. Scan patterns for A0
therefore do not serve revision B and are generated from its own chain
view. Its scan enable is the scan-enable buffer that drives
``read_wait_q``. The new flop does not join the ``ring_clk`` chain
(chain 8), which also passes the register block, since a ``clk`` flop
between two ``ring_clk`` flops would make a shift-mode race of the two
trees' insertion difference.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

No cell of A0 moves or is removed, and A0's cells keep their masters. The
routed database is filled, so the ECO takes out the fillers, places the new
cells beside the logic that they join with every other cell locked,
legalizes them alone, puts back every filler that no new cell overlaps under
its own name and place, and fills what is left of the gaps. The fillers under
the new cells are the only cells of A0 removed. The sign-off frozen check does
not count fillers, so it needs no exception for them, and the place stage
lists them. Taps and spares stay where they are.

The nets whose pins changed lose their wires and are routed again on M2 to
M7 with A0's layer settings and reserved M7 tracks. Among them are the clock
leaf of ``read_wait_q``, its scan-enable net and the flags' QN nets, so
every sink of those nets gets new wire. The own timing check measures skew,
insertion and hold with the rerouted leaf. The router may move other wires
to make room, and the count of rerouted nets is reported. The
stages each save a database:

=========  ==============================================  ================
stage      work                                            database
=========  ==============================================  ================
place      fillers out, new cells in, legalized, refilled  ``revb_1_place``
route      incremental global and detailed route           ``6_1_fill``
finish     A0's final report and GDS steps                 ``6_final``
=========  ==============================================  ================

Timing, clock and spares
~~~~~~~~~~~~~~~~~~~~~~~~

Revision B is held to A0's margins: setup at SS, hold at SS and FF in both
modes, the change-1 paths (as Age timer and flags defines them) at least
120 ps at SS, every clock gate's enable at least 100 ps, skew within 30 ps and
insertion under 300 ps at SS with the extra sink, and A0's SRAM and
port-register leads. The new flop's hold is timed at FF in both modes, the
shift mode's new chain segment included.

A0's spare map stands unchanged. The spares' share is taken on revision B's
own cell area (at least 3%), and each type stays within 20 um of every
tracker, queue and decoder cell.

Comparison with A0
~~~~~~~~~~~~~~~~~~

The sign-off run compares the final layout with routed A0 for placement, pins,
pin order and outline. Its figures (cells added, removed, resized and moved,
nets rerouted) go into the closure record. A layer comparison of revision B's
GDS with A0's gives the regions that differ on every layer, and every
base-layer difference must lie inside a new cell or a removed filler.

Views
~~~~~

Revision B is delivered with its own GDS, abstract, timing models at SS, TT
and FF, netlist, parasitics, constraints of both modes, spare-cell map, scan
chain view and layer comparison, each named ``rainwater_pb_revb``. The
macro in the abstract and the cell in the timing models keep the name
``rainwater_pb``, so a chip can take revision B in A0's place. The delivered
constraints are A0's, port reference pin included, so that one file times
both revisions. The abstract is written from revision B's layout. Its pins must equal A0's, and
its obstructions are compared with A0's, each difference listed, since an ECO
net on an M7 track where A0 had none would change them.
