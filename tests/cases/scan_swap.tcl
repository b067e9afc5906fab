# Scan chain swap case

# Read the database and the chain list it was stitched with
set database $::env(DB)
set chain_list $::env(CHAINS)
set swapped $::env(SWAPPED)
read_db $database
set block [ord::get_db_block]

# Find the hundredth flop of chains 4 and 11
set file [open $chain_list]
set found {}
array set flops {}
while {[gets $file line] >= 0} {
  # Split on blanks, since the names keep the backslashes that the database holds
  set fields [regexp -all -inline {\S+} $line]
  if {[string match #* $line] || [llength $fields] != 5} {
    continue
  }
  lassign $fields chain position name clock kind
  if {$kind ne "flop" || $chain ni {4 11}} {
    continue
  }
  if {[incr flops($chain)] == 100} {
    dict set found $chain $name
  }
}
close $file
if {[dict size $found] != 2} {
  error "scan swap: chains 4 and 11 do not both have 100 flops in $chain_list"
}

# Swap their scan inputs, so that each chain continues along the other
set first [$block findInst [dict get $found 4]]
set second [$block findInst [dict get $found 11]]
set first_input [[$first findITerm SI] getNet]
set second_input [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_input
[$second findITerm SI] connect $first_input
puts "scan swap: scan inputs of [$first getName] and [$second getName] swapped"
write_db $swapped
