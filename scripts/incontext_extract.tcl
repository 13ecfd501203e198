# ==========================================================================
# incontext_extract.tcl: one database extracted as sign-off does
# ==========================================================================

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "incontext_extract: $name is not set"
    exit 2
  }
  return [string trim $::env($name)]
}

set database [setting EXTRACT_DB]
set rules    [setting EXTRACT_RULES]
set spef     [setting EXTRACT_SPEF]
foreach path [list $database $rules] {
  if { ![file isfile $path] || [file size $path] == 0 } {
    puts "incontext_extract: missing $path"
    exit 2
  }
}

# Sign-off's settings
read_db $database
foreach {layer ohms} [setting EXTRACT_CUTS] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if { $cut eq "NULL" } {
    puts "incontext_extract: no layer $layer"
    exit 2
  }
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef.raw

# A flat layout can hold a slash in a name, which the reader would take
# for a level of hierarchy; sign-off then writes the bar as the divider,
# and so is done here.
set channel [open $spef.raw]
set text [read $channel]
close $channel
set names [string range $text 0 [string first "*D_NET" $text]]
if { [string first "*D_NET" $text] < 0 || ![regexp -line {^\*C_UNIT 1 PF$} $text] } {
  puts "incontext_extract: $spef.raw holds no net or no '*C_UNIT 1 PF'"
  exit 2
}
if { [regexp -line {^\*\d+ \S*[^\\\s]/} $names] } {
  regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
}
set channel [open $spef.new w]
puts -nonewline $channel $text
close $channel
file rename -force $spef.new $spef
file delete $spef.raw
puts "incontext_extract: wrote $spef"
