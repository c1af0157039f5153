Placement and setup repair
==========================

The first placement through the flow (floorplan from the synthesized area, scan swap,
chains, spares and the scan enable tree) met every constraint at SS, with ideal clocks and
placement parasitics. The bank-choice loop inside the tracker, however, had only 106 ps of
slack against the 120 ps it must keep for late change 1. Its worst path ran from a timer
register through the threshold compare to ``expired_rise``, 14 cells deep, with no long
wire on it:

.. code-block:: text

   Startpoint: u_tracker.timer[40]$_DFF_P_
   Endpoint: u_tracker.expired_rise$_DFF_P_
       5    4.0  103.4  103.4 v u_tracker.timer[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       ...
       1    7.1   44.0  762.4 v _46550_/Y (OA21x2_ASAP7_75t_L)
                        106.0   slack (MET)

Every cell on the path was RVT and the loads were small, so the path was a case for sizing
and Vt, not for the floorplan. We added a setup repair with a 60 ps margin after detailed
placement, followed by legalization. A trial on the same placed database gave:

====================  ===============  ===============
figure                before repair    after repair
====================  ===============  ===============
worst setup slack     +71.2 ps         +119.0 ps
tracker loop slack    106.0 ps         128.3 ps
design area           23,098 um2       23,034 um2
====================  ===============  ===============

In the flow the repair first ran without the platform's dont-use list, which a hook loses
because it runs in a session of its own, and it placed xp33 and xp5 cells on the loop. With
the list set in the hook, and on the RTL of the first synthesis record, the placed design
now gives:

====================  ==============
figure                placed
====================  ==============
worst setup slack     +144.1 ps
total negative slack  0
worst hold slack      +18.3 ps (ideal clocks)
tracker loop slack    157.8 ps
cells                 34,568
SLVT share            1.0%
utilization           48.7%
placement overflow    0.099
====================  ==============

The repair also put a clock inverter (CKINVDCx20) on a scan chain link, which the floorplan
check first read as a broken chain. The check, the stitching and the spare splicing now pass
through any inverter or buffer.

All figures rest on the typical-only SRAM model with its 10% derate and are estimates.
Not checked yet: the loop after the clock tree and on the routed database, where the
120 ps is due; hold at the fast corner; global routing congestion.
