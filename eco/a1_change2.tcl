# STICKY WAIT_SEEN
# A spare scan flop near the tracker holds WAIT_SEEN. It keeps its clock leaf, scan input and
# chain successor, and only its D changes. With QN alone on every flop, the next state
# rst_n & (read_wait_q | (wait_seen & ~wait_seen_clear)) is built as
# NOR2(reset, AO22(~read_wait_q, ~wait_seen, ~read_wait_q, wait_seen_clear)), where reset is
# the main domain's internal reset, high while it is asserted.
set read_wait [register {^u_csr_cdc\.read_wait_q\$}]
set clear [register {^u_csr_cdc\.wait_seen_clear\$}]
set snapshot [register {^u_csr_cdc\.snapshot_wait_seen\$}]
set stage2 [register {^u_main_reset\.stage2\$}]
foreach {name inst} [list read_wait_q $read_wait wait_seen_clear $clear snapshot_wait_seen $snapshot u_main_reset.stage2 $stage2] {
  if {$inst eq "NULL"} {
    utl::error FLW 965 "$name is not in the database, so change 2 cannot be wired"
  }
}
set read_wait_n [[$read_wait findITerm QN] getNet]
set clear_n [[$clear findITerm QN] getNet]

# The reset is the AND of the synchronizer's QN and the bypass term. Of the buffers that
# copy it, the one nearest the tracker drives the new gate.
set reset_gate ""
foreach reader [[[$stage2 findITerm QN] getNet] getITerms] {
  if {[$reader isInputSignal] && [string match AND2* [[[$reader getInst] getMaster] getName]]} {
    set reset_gate [$reader getInst]
  }
}
if {$reset_gate eq ""} {
  utl::error FLW 966 "the reset gate after u_main_reset.stage2 is not an AND2"
}
lassign [centre $read_wait] tx ty
set reset [[$reset_gate findITerm Y] getNet]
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

set flop [nearest_spare {^spare_[0-9]+_flop$} D $tx $ty]
set wait_seen_n [[$flop findITerm QN] getNet]
lappend used [$flop getName]
lassign [centre $flop] x y
set clear_p [spare_gate inv $x $y a1_wait_seen_clear [dict create A $clear_n]]
set hold_n [spare_gate ao22 $x $y a1_wait_seen_hold_n \
  [dict create A1 $read_wait_n A2 $wait_seen_n B1 $read_wait_n B2 $clear_p]]
set next [spare_gate nor2 $x $y a1_wait_seen_next [dict create A $reset B $hold_n]]
move_pin [$flop findITerm D] $next

# SNAPSHOT OF WAIT_SEEN
# In A0 the snapshot bit is loaded with 0, so its D is AND2(snapshot, ~capture). A1 loads
# WAIT_SEEN at a capture: D = AO22(old D, old D, t, t) with t = NOR2(~wait_seen, ~capture).
set snapshot_d [[$snapshot findITerm D] getNet]
set hold_gate ""
foreach pin [$snapshot_d getITerms] {
  if {[$pin isOutputSignal]} {
    set hold_gate [$pin getInst]
  }
}
if {$hold_gate eq "" || ![string match AND2* [[$hold_gate getMaster] getName]]} {
  utl::error FLW 967 "the D of snapshot_wait_seen is not driven by an AND2"
}

# The AND2's other input, beside the snapshot bit itself (an inverter of its QN), is ~capture.
set snapshot_n [[$snapshot findITerm QN] getNet]
set capture_n ""
foreach pin {A B} {
  set net [[$hold_gate findITerm $pin] getNet]
  set own 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]] \
          && [[[$driver getInst] findITerm A] getNet] eq $snapshot_n} {
      set own 1
    }
  }
  if {!$own} {
    set capture_n $net
  }
}

if {$capture_n eq ""} {
  utl::error FLW 968 "the capture input of the snapshot_wait_seen AND2 is not found"
}

lassign [centre $snapshot] x y
set load [spare_gate nor2 $x $y a1_snapshot_load [dict create A $wait_seen_n B $capture_n]]
set snapshot_next [spare_gate ao22 $x $y a1_snapshot_next \
  [dict create A1 $snapshot_d A2 $snapshot_d B1 $load B2 $load]]
move_pin [$snapshot findITerm D] $snapshot_next
