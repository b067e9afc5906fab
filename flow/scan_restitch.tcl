# sbuf scan chains along the clock tree

# Read the chains in their stitched order
set chain_file $build_dir/scan_chains.txt
set in [open $chain_file]
set listed {}
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position name domain kind
  dict lappend listed $chain [list $name $domain $kind]
}
close $in

# Return the flop's leaf clock net and its location
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a segment's flops leaf by leaf, the leaves along bands in a serpentine and each leaf's flops from
# the nearest to the last one placed
proc leaf_order {flops start} {
  global dbu
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [leaf_of $inst] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre_of $inst] cx cy
      incr x $cx
      incr y $cy
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set band [expr {int($y / (20.0 * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
  }
  set order {}
  lassign $start px py
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set left [dict get $groups [lindex $item 2]]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $left {
        lassign [centre_of $inst] cx cy
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [centre_of $inst] px py
    }
  }
  return $order
}

# Restitch each run of flops between lockup latches, keeping its first input and its last flop, so the
# latches, the scan_out gates and the rule on synchronizer stages at the chain ends stay as they are
set restitched 0
set scan_buffers {}
set hops_before 0
set hops_after 0
set out [open $chain_file.new w]
puts $out "# chain position instance clock kind"
dict for {chain members} $listed {
  set runs {}
  set current {}
  foreach member $members {
    if {[lindex $member 2] eq "lockup"} {
      lappend runs $current [list $member]
      set current {}
    } else {
      lappend current $member
    }
  }
  lappend runs $current
  set position 0
  foreach run $runs {
    set insts [lmap member $run {$block findInst [lindex $member 0]}]
    if {[lindex $run 0 2] eq "flop" && [llength $insts] > 2} {
      set last [lindex $insts end]
      set entry [[[lindex $insts 0] findITerm SI] getNet]
      set driver [driver_of $entry]
      set start [expr {$driver ne "" ? [centre_of [$driver getInst]] : [centre_of [lindex $insts 0]]}]
      for {set k 1} {$k < [llength $insts]} {incr k} {
        if {[leaf_of [lindex $insts $k]] ne [leaf_of [lindex $insts [expr {$k - 1}]]]} {
          incr hops_before
        }
      }
      set order [concat [leaf_order [lrange $insts 0 end-1] $start] [list $last]]
      foreach inst $insts {
        set feed [driver_of [[$inst findITerm SI] getNet]]
        while {$feed ne "" && [string match BUF* [[[$feed getInst] getMaster] getName]]} {
          lappend scan_buffers [$feed getInst]
          set feed [driver_of [[[$feed getInst] findITerm A] getNet]]
        }
      }
      set previous $entry
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      for {set k 1} {$k < [llength $order]} {incr k} {
        if {[leaf_of [lindex $order $k]] ne [leaf_of [lindex $order [expr {$k - 1}]]]} {
          incr hops_after
        }
      }
      set run [lmap inst $order {list [$inst getName] [lindex $run 0 1] flop}]
      incr restitched [llength $order]
    }
    foreach member $run {
      puts $out "$chain $position [join $member]"
      incr position
    }
  }
}
close $out
file rename -force $chain_file.new $chain_file

# Remove buffers left without loads on the old scan paths
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $scan_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    } else {
      lappend kept $inst
    }
  }
  set scan_buffers $kept
}
puts "cts: $restitched flops restitched along the leaf nets, hops between leaf nets $hops_before before and $hops_after after, $removed buffers left without loads removed"
