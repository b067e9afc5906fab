# Hold-cell area and threshold mix

set hold_limit_pct 10.0
set slvt_limit_pct 32.0

# Check the input
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "cell_mix: FAIL, missing input DB"
  exit 1
}
if {![info exists timing_loaded]} {
  puts "cell_mix: reading $::env(DB)"
  read_db $::env(DB)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cells by kind and flavour
# Hold cells are the buffers that hold repair names hold*, which covers the ECO stage's hold_eco_*, and every
# delay cell (HB*). Fill, decap, taps and macros are left out of the standard cells.
set cells 0
set cell_area 0.0
set hold_cells {}
set hold_area 0.0
array set flavour_count {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr flavour_count($flavour)
  } else {
    incr flavour_count(other)
  }
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    lappend hold_cells [list $inst $area]
    set hold_area [expr {$hold_area + $area}]
  }
}
if {!$cells} {
  puts "cell_mix: FAIL, no standard cells in $::env(DB)"
  exit 1
}

# Report the totals
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $flavour_count(SL) / $cells}]
puts [format "cell_mix: standard cells %d, %.1f um2" $cells $cell_area]
puts [format "cell_mix: LVT %d, RVT %d, SLVT %d, other %d" \
  $flavour_count(L) $flavour_count(R) $flavour_count(SL) $flavour_count(other)]
puts [format "cell_mix: hold cells %d, %.1f um2" [llength $hold_cells] $hold_area]
set failures 0

# Split the hold cells by the class of the endpoints they feed
# Each cell is followed forward through combinational cells to the timed endpoints of the hold report of this
# session. A cell that feeds endpoints of several classes counts once, under the class of its endpoint with the
# least hold slack. The database escapes brackets in names, and the timer does not.
if {[info exists hold_endpoints]} {
  set stops {}
  foreach cell [all_registers -cells] {
    dict set stops [get_full_name $cell] 1
  }
  foreach class [concat $hold_classes none] {
    set split_count($class) 0
    set split_area($class) 0.0
  }
  set shared 0
  foreach entry $hold_cells {
    lassign $entry inst area
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set seen [dict create]
    set fed [dict create]
    while {[llength $nets] && [dict size $seen] < 200} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        set port [string map {\\ {}} [$bterm getName]]
        if {[dict exists $hold_endpoints $port]} {
          dict set fed $port [dict get $hold_endpoints $port]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_name [string map {\\ {}} [$load getName]]
        set pin $load_name/[[$iterm getMTerm] getName]
        if {[dict exists $hold_endpoints $pin]} {
          dict set fed $pin [dict get $hold_endpoints $pin]
        }
        set load_master [$load getMaster]
        if {[dict exists $stops $load_name] || [$load_master isBlock] || [string match ICG* [$load_master getName]]} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set class none
    set least ""
    set classes {}
    dict for {pin entry} $fed {
      lassign $entry endpoint_class slack
      dict set classes $endpoint_class 1
      if {$least eq "" || $slack < $least} {
        set least $slack
        set class $endpoint_class
      }
    }
    if {[dict size $classes] > 1} {
      incr shared
    }
    incr split_count($class)
    set split_area($class) [expr {$split_area($class) + $area}]
  }

  # Print the split
  puts [format "cell_mix: hold cells by class, from the hold paths in %s at %s" $timing_mode $timing_corner]
  puts [format "cell_mix: %-12s %7s %10s %8s" class cells "area um2" "share %"]
  foreach class [concat $hold_classes none] {
    puts [format "cell_mix: %-12s %7d %10.1f %8.2f" $class $split_count($class) $split_area($class) \
      [expr {100.0 * $split_area($class) / $cell_area}]]
  }
  puts "cell_mix: $shared hold cells feed endpoints of more than one class"
  if {$split_count(none) == [llength $hold_cells] && [llength $hold_cells]} {
    puts "cell_mix: FAIL, no hold cell reaches a timed endpoint"
    incr failures
  }
}

# Judge
foreach {label value limit} [list "hold-cell area" $hold_pct $hold_limit_pct "SLVT share" $slvt_pct $slvt_limit_pct] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "cell_mix: %s %-16s %6.2f %% (limit %.0f %%)" $verdict $label $value $limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
if {$failures} {
  puts "cell_mix: FAIL"
} else {
  puts "cell_mix: PASS"
}
if {[info exists timing_loaded]} {
  timing_verdict cell_mix $failures
} elseif {$failures} {
  exit 1
}
