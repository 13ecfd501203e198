# ==========================================================================
# views_check_parasitics.tcl: a delivered netlist with its SPEF and Liberty
# ==========================================================================
# Reads the netlist on the kit's views at one corner, then its parasitics,
# and last the level's own timing view, whose pins must be the ports.

set failures {}
set corner $::env(VIEWS_CORNER)
set spef   $::env(VIEWS_SPEF_$corner)

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS_$corner) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_LEVEL)
read_spef $spef

# Unannotated drivers
# An output that drives no load has no wire, so the SPEF leaves it out.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set open 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne ""} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend failures "$name drives $loads loads without parasitics"
  } else {
    incr open
  }
}
set nets [llength [get_nets *]]
puts "views_check: [file tail $spef] on [file tail $::env(VIEWS_NETLIST)]: $nets nets, $open unannotated drivers without load"

# Own timing view
read_liberty $::env(VIEWS_LIBERTY)
set cell [get_lib_cells -quiet */$::env(VIEWS_LEVEL)]
if {$cell eq ""} {
  lappend failures "[file tail $::env(VIEWS_LIBERTY)] has no cell $::env(VIEWS_LEVEL)"
} else {
  set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
  set pins  [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  set missing [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
  set extra   [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
  puts "views_check: [file tail $::env(VIEWS_LIBERTY)]: [llength $pins] pins, [llength $ports] ports"
  if {[llength $missing] || [llength $extra]} {
    lappend failures "[file tail $::env(VIEWS_LIBERTY)]: ports without pin {[lrange $missing 0 9]}, pins without port {[lrange $extra 0 9]}"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
