# sbuf bank read pins: the cells that they drive, which floorplan.tcl makes one read buffer a pin

# List the cells, macros aside, that a macro's read pins (rd_out) drive
proc read_level_loads {macro} {
  set loads {}
  foreach iterm [$macro getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lappend loads [$load getInst]
      }
    }
  }
  return [lsort -unique $loads]
}

# List the bank macros, by their wrappers' names
proc read_level_banks {block} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_banks.g_bank*} [string map {\\ {}} [$inst getName]]]} {
      lappend banks $inst
    }
  }
  return $banks
}
