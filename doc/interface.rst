Rainwater-PB interface
======================

The slice has four links on ``clk`` (write, read request, commit, read data),
a register ring on ``ring_clk``, and scan. Every port is registered inside the
block with no logic between the pin and its flop, except the clocks and
resets, and ``ring_out_valid``, the OR of three valid flops of the ring's
output register; buffers may stand there, and in the two derivatives a hold delay cell
on some write-link and scan inputs. Input and output budgets are measured from the mean clock arrival at
the port registers.

Ports
-----

=====================  ===  ======  ========  =====  ==================================================
port                   dir  width   clock     edge   function
=====================  ===  ======  ========  =====  ==================================================
``clk``                in   1                 north  main clock, 943 ps
``rst_n``              in   1                 north  main reset, active low, asynchronous assertion
``wr_valid``           in   1       clk       west   a cell is offered
``wr_ready``           out  1       clk       west   a cell offered now is accepted
``wr_addr``            in   9       clk       west   cell address, 0 to 511
``wr_data``            in   512     clk       west   cell, byte 0 in bits 7:0
``req_valid``          in   1       clk       north  a read is offered
``req_ready``          out  1       clk       north  a read offered now is accepted
``req_addr``           in   9       clk       north  cell address
``req_tag``            in   16      clk       north  returned with the data
``commit_valid``       out  1       clk       north  one cell's six pieces are written
``commit_addr``        out  9       clk       north  that cell's address
``rd_valid``           out  1       clk       east   read data valid, for one cycle a read
``rd_data``            out  512     clk       east   the cell read
``rd_tag``             out  16      clk       east   the read's tag
``ring_clk``           in   1                 south  ring clock, 10 ns
``ring_rst_n``         in   1                 south  ring reset, active low, asynchronous assertion
``ring_in_valid``      in   1       ring_clk  south  a frame arrives
``ring_in_data``       in   40      ring_clk  south  the frame
``ring_out_valid``     out  1       ring_clk  south  a frame leaves
``ring_out_data``      out  40      ring_clk  south  the frame
``ring_ready``         out  1       ring_clk  south  the ring slave is out of reset
``scan_en``            in   1       both      south  scan shift enable; opens every clock gate
``test_mode``          in   1                 south  test mode: reset synchronizers bypassed
``scan_in``            in   9       both      south  chain inputs, 0 to 7 on clk, 8 on ring_clk
``scan_out``           out  9       both      south  chain outputs
=====================  ===  ======  ========  =====  ==================================================

=================  ==========  ==============
budget             input       output
=================  ==========  ==============
write link         380 ps      380 ps
read request       425 ps      425 ps
commit                         380 ps
read data                      470 ps
ring               4.0 ns      4.0 ns
scan               40%         40%
=================  ==========  ==============

Scan budgets are shares of the period of the chain's clock.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

Write link
----------

A cell is accepted at each rising edge of ``clk`` at which ``wr_valid`` and
``wr_ready`` are both high. ``wr_ready`` does not depend on ``wr_valid``.
``wr_ready`` is high whenever fewer than ``WQ_DEPTH`` accepted cells are
uncommitted, and falls in the cycle after the last free place is taken.

Read request and read data
--------------------------

A read is accepted at each rising edge at which ``req_valid`` and
``req_ready`` are both high. ``req_ready`` is low while two accepted reads are
held or will be held after the edge. The read's data leaves with
``rd_valid`` high for one cycle, six cycles after acceptance when it does not
wait, and one more cycle for each cycle that it waits. There is no
backpressure. ``rd_data`` and ``rd_tag`` carry the read while ``rd_valid``
is high and keep those values until the next read's data leaves. From the
fall of ``rst_n`` until the first read after the reset they are undefined.

A read waits while fewer than four banks are readable. A bank is not readable
while its expired flag is high, that is once its head entry's age timer has
reached THRESHOLD (see the specification, Age timer and flags). Waits end as
the queues drain, because every bank that is not read drains.

Commit
------

``commit_valid`` is high for one cycle for each accepted cell, once all six of
its pieces are in the SRAMs. Commits leave in write order. The earliest commit
is at the fourth edge after the write's acceptance.

Address rules
-------------

The queue manager keeps two rules, and the testbench asserts them:

1. A read of an address is sent only after the commits of every write accepted
   for that address have been seen.
2. A write to an address is sent only after the read data of every read
   accepted for that address has been seen.

A request may be offered in the cycle in which the commit or read data that it
waits for is on the port. Requests dropped by ``rst_n`` count for neither rule.

Where requests meet on one address or resource:

=================================================  ====================================================
case                                               outcome
=================================================  ====================================================
two writes to one address, both in flight          both commit, in write order; a later read returns the
                                                   second cell
read accepted before every commit of its           breaks rule 1: ``rd_data`` is undefined, ``rd_tag``
address has been seen                              and the order of read data are kept, no other
                                                   address is affected and the block does not stall
write accepted before the read data of an          breaks rule 2: the read's data is undefined, as
earlier read of its address has been seen          above
a read and a drain for one bank in one cycle       cannot happen: the bank choice gives each bank one
                                                   operation a cycle, the read first
reads to one address back to back                  each returns the same data, in request order
read of an address not written since power-up      ``rd_data`` undefined; ``rd_tag`` and the order of
                                                   read data kept
write and read in one cycle, other addresses       independent
ring access while ``rst_n`` is low                 every frame is answered; reads return the last
                                                   snapshot or the reset values, and a write to
                                                   CONTROL or STATUS takes effect when ``rst_n``
                                                   ends, unless ``ring_rst_n`` is asserted before
                                                   then (see Registers)
frame offered while ``ring_ready`` is low          ignored; the sender must not offer it
=================================================  ====================================================

Ring
----

A frame is taken at each rising edge of ``ring_clk`` at which
``ring_in_valid`` and ``ring_ready`` are both high, and leaves on
``ring_out_*`` at the next edge. ``ring_ready`` falls at once when
``ring_rst_n`` falls and rises at the third ``ring_clk`` edge after
``ring_rst_n`` rises. The master sends frames only while ``ring_ready`` of
every slice on the ring is high. Frame fields are in the specification
(Rainwater-PB slice specification, Ring slave).

Registers
---------

==========  =====  =============  ====================================================
register    INDEX  access         content
==========  =====  =============  ====================================================
CONTROL     0      read, write    bits 7:0 THRESHOLD, reset 8; other bits read 0
STATUS      1      read, write 1  bit 0 EXPIRED_SEEN, bit 1 FULL_SEEN, bit 2
                   to clear       WAIT_SEEN (reads 0 in A0), bits 13:8 FULL (now),
                                  bits 21:16 EXPIRED (now); other bits read 0
COUNT_IO    2      read           bits 15:0 WRITES, bits 31:16 READS
COUNT_WAIT  3      read           bits 15:0 WAITS, bits 31:16 EXPIRIES
==========  =====  =============  ====================================================

* THRESHOLD is the age, in cycles, at which a head entry expires.
* EXPIRED_SEEN is set in each cycle in which an expired flag is high, and
  FULL_SEEN in each cycle in which a full flag is high. Writing 1 to a bit
  clears it. A set and a clear in the same cycle leave the bit set.
* FULL and EXPIRED show the flags of banks 0 to 5 at the snapshot.
* WRITES counts accepted cells, READS accepted reads, WAITS the cycles in which
  the head read waited, and EXPIRIES the cycles in which at least one expired
  flag rose. All four wrap at 16 bits and reset to 0 with ``rst_n``.
* Writes to COUNT_IO and COUNT_WAIT are answered and change nothing.
* A read returns the main domain's value at a snapshot taken at most 8 ring
  cycles before the response leaves. A read of CONTROL answered 16 or more
  ring cycles after a write's response leaves shows the write, or a later
  one where writes follow in consecutive ring cycles. A read of STATUS
  answered 16 or more ring cycles after a clear's response leaves shows the
  bit clear unless its condition set it again in the meantime. Both hold
  unless ``rst_n`` falls in between.
* After power-up, a read returns the reset values until the first snapshot
  after ``rst_n`` ends is copied. While ``rst_n`` is low, and in the first 12
  ring cycles after it rises, a read returns the reset values, a snapshot
  taken at most 8 ring cycles before ``rst_n`` fell, or one taken after it
  rose. A write answered while ``rst_n`` is low shows from 16 ring cycles
  after ``rst_n`` rises. In the first 12 ring
  cycles after ``ring_ready`` rises, a read can return a snapshot taken at most
  8 ring cycles before ``ring_rst_n`` fell. Where resets of the two domains
  follow one another within 12 ring cycles, these windows join, and a read can
  return a snapshot from up to 8 ring cycles before the first of them.
