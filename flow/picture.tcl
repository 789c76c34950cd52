set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_db $::env(FLOW_BUILD)/$stage.odb
set block [ord::get_db_block]

# BOXES
# One line per instance: its unit (first level of the hierarchy), its kind
# and its box in um, for flow/picture.py to draw.
set boxes [open $::env(FLOW_BUILD)/reports/${stage}_boxes.csv w]
puts $boxes "unit,kind,x0,y0,x1,y1"
set die [$block getDieArea]
puts $boxes "die,die,[ord::dbu_to_microns [$die xMin]],[ord::dbu_to_microns [$die yMin]],[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  # Tree buffers carry their net's escaped name, which is no hierarchy.
  set name [string map {"\\/" _} [$inst getName]]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  set box [$inst getBBox]
  puts $boxes "$unit,$kind,[ord::dbu_to_microns [$box xMin]],[ord::dbu_to_microns [$box yMin]],[ord::dbu_to_microns [$box xMax]],[ord::dbu_to_microns [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $boxes "pin,pin,[ord::dbu_to_microns [$box xMin]],[ord::dbu_to_microns [$box yMin]],[ord::dbu_to_microns [$box xMax]],[ord::dbu_to_microns [$box yMax]]"
  }
}
close $boxes
