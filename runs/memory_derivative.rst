Memory derivative closure
=========================

The memory derivative ``rainwater_pb_m64`` is A0's function, constraints,
outline and pins with two 256x64 macros stacked in each of A0's twelve macro
places (specification, Memory derivative). This record keeps the drop
predicted before its first layout, each layout run and lever with its
figures, and what failed or went unchecked.

Static drop predicted before the first layout
---------------------------------------------

We wrote this prediction before any layout of the derivative had a drop
figure. It rests on the sign-off drop maps of A0 (run ``release_1_3``,
0.86% VDD / 0.93% VSS at 88.3 mW), the speed grade (same run, 1.23% /
1.76% at 100.85 mW) and the narrow derivative (same run, 0.79% / 0.75% at
88.86 mW).

How sign-off computes the drop, read from its scripts and logs in those
runs: each rail is fed at its own M9 pin shapes, every strap taken as an
ideal source (12 straps a rail in A0's outline, 10 in the narrow one, both at
21.6 um); every cell draws its workload power at TT as a current at 0.70 V,
and every macro its Liberty power (1.41 to 1.46 mW) plus the assumed 4 mW,
spread over its M4 stripes. We solved A0's VDD grid again on the signed-off
database with the same commands and got sign-off's map exactly (no node off
by more than 0.0 V over 139,636 nodes). The grid is linear, so a second
solve with only the macros loaded splits every map into a macro term and a
logic term. These solves were scripts outside the repository and are not
kept.

Where the worst points are:

=============  ========  ===================  ===========  ==========
level, rail    drop      place (um)           logic term   macro term
=============  ========  ===================  ===========  ==========
A0 VDD         6.02 mV   (82.94, 113.13)      5.27 mV      0.75 mV
A0 VSS         6.52 mV   (82.40, 113.40)      5.81 mV      0.71 mV
grade VDD      8.58 mV   (82.35, 28.35)       7.70 mV      0.89 mV
grade VSS      12.33 mV  (68.26, 71.82)       11.54 mV     0.79 mV
narrow VDD     5.54 mV   (193.10, 18.63)      4.96 mV      0.58 mV
narrow VSS     5.22 mV   (192.94, 133.38)     4.54 mV      0.68 mV
=============  ========  ===================  ===========  ==========

Every worst point lies at the end of a row against a macro's keep-out, on
the stretch of M1/M2 rail past its last stack to the M5 straps. The straps
are 5.4 um apart, so where the keep-out edge falls in that pitch sets a stub
of up to 5.3 um (about 150 ohm of rail, then a 46 ohm single-cut stack). A
cell at the tip of a stub sees several times the drop that the same cell sees
inside a row, where it is never more than 2.7 um from a stack. The macro
term peaks over the macros themselves (3.21 mV in A0, 0.59 mV per mW of
macro power on all three levels) and is never the worst point.

* The narrow derivative is below A0 because of what stands at its stub tips,
  not because of its width or power. Its mean drop is higher than A0's
  (1.95 against 1.46 mV on VDD), but its macro columns moved by 26.568 um,
  not a multiple of the strap pitch, so its stubs are different, and its
  worst tips carry one x24 (22.9 uW) and one x12 clock buffer. A0's worst tip
  carries a cluster of clock buffers, about 195 uW within 5.4 um.
* The grade is nearly twice A0 because its x24 trunk buffers (170 of them,
  3.16 mW, against A0's 44 and 0.66 mW) put the two strongest cells of the
  block (48.6 and 47.4 uW) 0.9 um into the 5.23 um VSS stub east of bank 0's
  lower macro. Its VDD rail has a stack 0.05 um from that edge. The rest of
  the block grew with its power (macro term +14%, mean drop +21 to 23%).

Prediction. The derivative keeps A0's grid, outline and macro columns, so it
keeps A0's stubs; its macro power doubles in each place (24 macros of about
5.4 mW). Applied node by node on A0's layout, drop = logic term + 2 x macro
term (a direct solve with the macro loads doubled gives the same):

====  ==================  ========================================
rail  predicted worst     range
====  ==================  ========================================
VDD   6.76 mV, 0.97%      0.93 to 1.09%
VSS   7.23 mV, 1.03%      0.93 to 1.09%
====  ==================  ========================================

The floor of 0.93% is the doubled macro term over bank 4's column, which
the placement cannot move. The top of the range takes the logic terms that
A0 and the narrow derivative show at their stub tips. If the derivative's
clock tree puts its strongest x24 buffers at a stub tip, as the grade's did,
the same model gives 13.1 mV (1.87%), still under 3%. The block's current on
each rail at its M9 pins is 126.1 mA for A0 (the sum over its M8-to-M9 vias
in sign-off's current map) and about 219 mA for the derivative (153.6 mW at
0.70 V).
