# Clock tree and cell mix breakage case

# Change masters only, so the nets stay as they are and a SPEF of the original database still annotates the copy.
set weak_leaves 4
set hold_target_pct 15.0
set slvt_target_pct 40.0

read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc twin {master flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour" name
  set twin_master [[ord::get_db] findMaster $name]
  if {$twin_master eq "NULL"} {
    error "timing bad: no master $name"
  }
  return $twin_master
}

# Follow a clock net up through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count standard cells, their area and the hold cells as the cell mix does
set cells 0
set cell_area 0.0
set hold_area 0.0
set slvt 0
set hold_insts {}
set flavoured {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    set hold_area [expr {$hold_area + [area $master]}]
    if {[string match BUF* $name]} {
      lappend hold_insts $inst
    }
  }
  if {[string match *_SL $name]} {
    incr slvt
  } elseif {[regexp {_ASAP7_75t_(L|R)$} $name] && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    lappend flavoured $inst
  }
}
puts [format "timing bad: %d standard cells, %.1f um2, hold cells %.1f um2, SLVT %d" $cells $cell_area $hold_area $slvt]

# Find the clk_sb leaf buffers and the registers each one clocks
set leaves {}
foreach net [$block getNets] {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[clock_port $net] eq "clk_sb"} {
    lappend leaves [list [$driver getInst] $registers]
  }
}
if {[llength $leaves] < $weak_leaves} {
  error "timing bad: only [llength $leaves] clk_sb leaf buffers found"
}

# Weaken the busiest clk_sb leaves and the buffers that drive them to BUFx2 in RVT
# A BUFx2 of the tree's own SLVT flavour on a leaf alone added about 35 ps at SS, short of the skew limit. The RVT
# cell on both levels added about 200 ps.
set weak [$db findMaster BUFx2_ASAP7_75t_R]
set weakened {}
foreach leaf [lrange [lsort -integer -decreasing -index 1 $leaves] 0 [expr {$weak_leaves - 1}]] {
  lassign $leaf inst registers
  set parent [driver_of [[$inst findITerm A] getNet]]
  set branch [list $inst]
  if {$parent ne "" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    lappend branch [$parent getInst]
  }
  foreach buffer $branch {
    if {$buffer in $weakened} continue
    set master [$buffer getMaster]
    if {[string match *_SL [$master getName]]} {
      incr slvt -1
    }
    set cell_area [expr {$cell_area + [area $weak] - [area $master]}]
    puts "timing bad: clk_sb buffer [$buffer getName] [$master getName] -> [$weak getName]"
    $buffer swapMaster $weak
    lappend weakened $buffer
  }
  puts "timing bad: leaf [$inst getName] clocks $registers registers"
}

# Grow hold buffers to BUFx24 until they pass the hold-area target
set grown 0
foreach inst $hold_insts {
  if {100.0 * $hold_area / $cell_area > $hold_target_pct} break
  set master [$inst getMaster]
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
  set large [$db findMaster BUFx24_ASAP7_75t_$flavour]
  set growth [expr {[area $large] - [area $master]}]
  $inst swapMaster $large
  set hold_area [expr {$hold_area + $growth}]
  set cell_area [expr {$cell_area + $growth}]
  incr grown
}
if {100.0 * $hold_area / $cell_area <= $hold_target_pct} {
  error "timing bad: hold cells reach only [format %.2f [expr {100.0 * $hold_area / $cell_area}]] % of cell area"
}
puts [format "timing bad: %d hold buffers grown to BUFx24, hold cells %.2f %% of %.1f um2" \
  $grown [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Move logic cells to their SLVT twins until they pass the SLVT target
# Flops, latches and clock gates keep their flavour, so the clock pins load the tree as before.
set swapped 0
foreach inst $flavoured {
  if {100.0 * $slvt / $cells > $slvt_target_pct} break
  $inst swapMaster [twin [$inst getMaster] SL]
  incr slvt
  incr swapped
}
if {100.0 * $slvt / $cells <= $slvt_target_pct} {
  error "timing bad: SLVT reaches only [format %.2f [expr {100.0 * $slvt / $cells}]] % of cells"
}
puts [format "timing bad: %d cells moved to SLVT, SLVT %d of %d cells (%.2f %%)" \
  $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(BAD)
puts "timing bad: wrote $::env(BAD)"
