# Pin access trial of abutted cells

# Read the kit's RVT cells
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] trial]
$block setDefUnits 1000

# Make a 40 x 5.4 um block of 20 rows with the flow's tracks
set die [odb::Rect]
$die init 0 0 40000 5400
$block setDieArea $die
foreach lib [$db getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set site $found
  }
}
for {set row 0} {$row < 20} {incr row} {
  odb::dbRow_create $block row$row $site 0 [expr {$row * 270}] [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL 740 54
}
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Fill rows 1 to 18 with the MASTERS in turn, abutted, each signal pin on a net of its own
set masters [split $::env(MASTERS) ,]
set count 0
for {set row 1} {$row < 19} {incr row} {
  set x 0
  set index 0
  while {$x < 36000} {
    set master [$db findMaster [lindex $masters [expr {$index % [llength $masters]}]]]
    set inst [odb::dbInst_create $block $master cell$count]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x [expr {$row * 270}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect [odb::dbNet_create $block net${count}_[[$iterm getMTerm] getName]]
      }
    }
    incr x [$master getWidth]
    incr count
    incr index
  }
}
puts "pin_access_trial: $count instances of $masters"

# Find the access points on the signal layers, M2 to M7 unless LAYERS says otherwise
set_routing_layers -signal [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "M2-M7"}]
pin_access -verbose 1
