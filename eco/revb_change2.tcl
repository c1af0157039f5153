# STICKY WAIT_SEEN
# A new scan flop beside read_wait_q holds WAIT_SEEN. With QN alone on every flop, the next state
# rst_n & (read_wait_q | (wait_seen & ~wait_seen_clear)) is built as in A1:
# NOR2(reset, AO22(~read_wait_q, ~wait_seen, ~read_wait_q, wait_seen_clear)), where reset is the
# main domain's internal reset, high while it is asserted.
set read_wait [register {^u_csr_cdc\.read_wait_q\$}]
set clear [register {^u_csr_cdc\.wait_seen_clear\$}]
set snapshot [register {^u_csr_cdc\.snapshot_wait_seen\$}]
set stage2 [register {^u_main_reset\.stage2\$}]
foreach {name inst} [list read_wait_q $read_wait wait_seen_clear $clear snapshot_wait_seen $snapshot u_main_reset.stage2 $stage2] {
  if {$inst eq "NULL"} {
    utl::error FLW 965 "$name is not in the database, so change 2 cannot be built"
  }
}
set read_wait_n [[$read_wait findITerm QN] getNet]
set clear_n [[$clear findITerm QN] getNet]

# The reset is the AND of the synchronizer's QN and the bypass term, one gate that reads QN: an
# AND2, or an OA21 where synthesis merged the bypass term's OR into it. Of the buffers that copy
# it, the one nearest read_wait_q drives the new gate.
# The inverter that feeds the reset's clean copy (stage2_clean) reads QN too, and is not one.
set reset_gates {}
foreach reader [[[$stage2 findITerm QN] getNet] getITerms] {
  set master [[[$reader getInst] getMaster] getName]
  if {[$reader isInputSignal] && [regexp {^(AND2|OA21)x} $master]} {
    lappend reset_gates [$reader getInst]
  }
}
if {[llength $reset_gates] != 1} {
  utl::error FLW 966 "u_main_reset.stage2 drives [llength $reset_gates] AND2 or OA21 gates, not one"
}
lassign [centre $read_wait] tx ty
set reset [[[lindex $reset_gates 0] findITerm Y] getNet]
set reset_distance 1e18
set pending [list $reset]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    lassign [centre [$pin getInst]] dx dy
    set distance [expr {abs($dx - $tx) + abs($dy - $ty)}]
    if {$distance < $reset_distance} {
      set reset $net
      set reset_distance $distance
    }
  }
  foreach pin [$net getITerms] {
    set cell [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
      lappend pending [[$cell findITerm Y] getNet]
    }
  }
}

# THE FLOP
# It takes read_wait_q's clock leaf, which no gate drives, and its scan enable, and goes just
# ahead of it in its chain: the net that read_wait_q shifts in becomes the new flop's SI, and
# read_wait_q shifts in the new flop's QN instead. The flop before read_wait_q keeps its output
# net and the flop after it its scan input, so a spare flop on either side keeps every
# connection of A0's spare map.
set clock [[$read_wait findITerm CLK] getNet]
set driver NULL
foreach pin [$clock getITerms] {
  if {[$pin isOutputSignal]} {
    set driver [$pin getInst]
  }
}
if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
  utl::error FLW 996 "read_wait_q's clock leaf [$clock getName] is not driven by a buffer"
}
set shift_in [[$read_wait findITerm SI] getNet]
set predecessor ""
foreach pin [$shift_in getITerms] {
  if {[$pin isOutputSignal]} {
    set predecessor [[$pin getInst] getName]
  }
}
foreach port [$shift_in getBTerms] {
  set predecessor [$port getName]
}
if {$predecessor eq ""} {
  utl::error FLW 997 "nothing drives the scan input of read_wait_q"
}

set flop [new_cell SDFHx1_ASAP7_75t_R {u_csr_cdc.wait_seen$_DFF_P_} $tx $ty]
lappend used [$flop getName]
set wait_seen_n [odb::dbNet_create $block revb_wait_seen_n]
move_pin [$flop findITerm QN] $wait_seen_n
move_pin [$flop findITerm CLK] $clock
move_pin [$flop findITerm SE] [[$read_wait findITerm SE] getNet]
move_pin [$flop findITerm SI] $shift_in
move_pin [$read_wait findITerm SI] $wait_seen_n
utl::info FLW 998 "[$flop getName] on [$clock getName] ([[$driver getMaster] getName]) between $predecessor and [$read_wait getName]"

set clear_p [spare_gate inv $tx $ty revb_wait_seen_clear [dict create A $clear_n]]
set hold_n [spare_gate ao22 $tx $ty revb_wait_seen_hold_n \
  [dict create A1 $read_wait_n A2 $wait_seen_n B1 $read_wait_n B2 $clear_p]]
set next [spare_gate nor2 $tx $ty revb_wait_seen_next [dict create A $reset B $hold_n]]
move_pin [$flop findITerm D] $next

# SNAPSHOT OF WAIT_SEEN
# The snapshot bit is loaded with 0 in A0, from a tie cell. Revision B loads WAIT_SEEN instead,
# from an inverter of the new flop's QN, and the tie cell stays in place without a load.
set snapshot_d [[$snapshot findITerm D] getNet]
set tie ""
foreach pin [$snapshot_d getITerms] {
  if {[$pin isOutputSignal]} {
    set tie [$pin getInst]
  }
}
if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
  utl::error FLW 967 "the D of snapshot_wait_seen is not tied low"
}
lassign [centre $snapshot] x y
set snapshot_next [spare_gate inv $x $y revb_snapshot_next [dict create A $wait_seen_n]]
move_pin [$snapshot findITerm D] $snapshot_next
