# Parasitic annotation check

# Return the drivers that the read SPEF leaves without parasitics on nets that have a load. A net with a driver
# alone, such as an unread SRAM input bit, carries no wire, so the extractor writes nothing for it.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "no annotation summary in: [string range $annotation 0 200]"
  }
  set names {}
  set section 0
  foreach line [split $annotation \n] {
    if {[string match "Found *" $line]} {
      incr section
    } elseif {$section == 1 && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {[llength $names] != $count} {
    error "$count unannotated drivers counted, [llength $names] listed"
  }
  set missing {}
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missing $name
    }
  }
  return $missing
}
