Clock trees and the first route
===============================

The placed design at depth 5 (density 0.45) was taken through the clock trees, global and
detailed routing, fill and the final report to GDS. The trees were built with the SRAM clock
pins taken off ``clk``, the clock wires estimated on M5 and BUFx12 (LVT) cells, and a skew bound
of 30 ps. Each SRAM was then hung on the register tree by a buffer beside its clock pin, fed
from the input net of the nearest leaf. Timing was repaired after the tree at SS and FF, with
20 ps of setup and 10 ps of hold margin, once the constraints had been read again so that the
port delays count from the propagated arrival.

Scan enable
-----------

The first trial freed ``scan_en`` in the layout's timing, so that hold on the shift paths gets
repaired, and left its setup to be timed at the functional period. Repair then stopped with
184 endpoints missing:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from scan_en to u_csr_cdc.copy_flags\[5\]$_DFFE_PP_/SE,
   with slack -55.842.
   worst slack max -55.8
   tns max -4058.7

The enable has 40% of a 10 ns period in the shift mode, and the functional mode holds it at 0,
so its setup at 943 ps means nothing. The layout now cuts setup from ``scan_en`` and keeps its
hold. Setup repair then had nothing to do (WNS +101 ps after the tree, placement wires).

Reset removal in the shift mode
-------------------------------

The first routed design went through ``signoff run --only slack,electrical,clocks``. Setup
passed with 135 ps and hold everywhere but at the ring reset synchronizer:

.. code-block:: text

   fail removal/shift/SS: -0.030711 ns (at least 0), ring_rst_n to
        u_ring_reset.stage1$_DFF_PN0_/RESETN; 3 of 7 endpoints miss, by 0.06207 ns in all
   fail removal/shift/FF: -0.023648 ns (at least 0), ring_rst_n to ...

The shift mode times the reset ports like data, with a minimum input delay of 0 from the mean
arrival, while the functional constraints cut hold from them, so the layout never saw the
removal checks. The clock tree hook now takes that cut back for the layout alone and gives
both reset ports the shift mode's minimum input delay. Repair then left the ring synchronizer
with 15 ps of removal slack, and the whole sign-off run passed every slack item.

Parasitics for the own checks
-----------------------------

The own timing check first ran OpenROAD's extraction on the final DEF. Its results never
reached the timer (``Found 43767 unannotated drivers``), so clock latencies came out at about
half of sign-off's (153 ps against 268 ps). The check now reads the router's SPEF. That SPEF
first lost the parasitics of the SRAM clock nets, because each hung buffer and its net shared a
name and ``sram_clock_6:2`` was read as a pin. The nets are now named ``sram_clock_net_N``. With
these two changes the own check and sign-off agree within 5 ps on the clock arrival.

Results
-------

============================  ======================  ======================
figure                        first route             after the reset fix
============================  ======================  ======================
setup WNS, SS                 +135 ps                 +135 ps
worst hold or removal         -30.7 ps (shift, SS)    +1.3 ps (func, FF)
tracker flag paths, SS        142.8 ps                144.3 ps
flag loop in the tracker, SS                          164.6 ps
``clk`` skew, SS / FF         24.0 / 21.4 ps          23.2 / 20.6 ps
``clk`` insertion, SS         289.9 ps                284.6 ps
global route                  29 edges over the 25%   31 edges, none over
                              derating, none over     the tracks
                              the tracks
router violations             0                       0
hold buffers                  2,471                   2,471
cells, area                   39,750, 23,838 um2      39,750, 23,838 um2
============================  ======================  ======================

Of the hold buffers, 1,087 end at SRAM inputs (1,049 at the write data), 722 at flop data
inputs and 350 on scan links. The SRAM clock pins arrive 3 to 14 ps after the register mean at
SS and 5 ps before to 6 ps after it at FF.

All figures that pass through an SRAM rest on its typical-only model with the 10% derate and
are estimates.

The global router's congestion map holds 37 gcells, 36 of them one track over the derated
capacity and one two over, all horizontal. They sit at the macros' pin faces where the middle
channel meets a pin channel (x = 88, 121 and 201 um, y = 88 to 92 um), where address and
control pins crowd together, and at the north edge over bank 5. None is over the real tracks,
and the detailed router finished with no violation.

The first abstract for the chip was written with the default growth of shapes, which merged
M7 wires across the reserved tracks: 3,717 of its 6,818 M7 obstructions lay over one. Written
as drawn, it has 16,612 M7 obstructions and none on a reserved track.
