# stpb_cluster extraction for timing

foreach name {EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF TECH_LEF SC_LEF MACRO_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract: FAIL: environment variable $name is not set"
    exit 1
  }
}
foreach path [concat [list $::env(EXTRACT_DEF) $::env(EXTRACT_RULES) $::env(TECH_LEF) $::env(SC_LEF)] $::env(MACRO_LEFS)] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "extract: FAIL: missing or empty file $path"
    exit 1
  }
}
file delete $::env(EXTRACT_SPEF)

# Read the layout from its DEF
# The DEF in a fresh session keeps the cut resistances of the technology LEF,
# which sign-off uses too. A stage's database holds the lower ones that the
# platform's RC settings write for estimates (via3 0.38 ohm for 3.41).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "extract: cut %s %.2f ohm" [$layer getName] [$layer getResistance]]
  }
}

# Extract with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
if {![file isfile $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  puts "extract: FAIL: no parasitics written to $::env(EXTRACT_SPEF)"
  exit 1
}
puts "extract: wrote $::env(EXTRACT_SPEF) with [file tail $::env(EXTRACT_RULES)]"
