# Density fill of the gap layout

read_lef $::env(TECH_LEF)
read_def $::env(DEF)
density_fill -rules $::env(FILL_RULES)

# Write each fill shape
set handle [open $::env(FILLS) w]
foreach fill [[ord::get_db_block] getFills] {
  set box [$fill getRect]
  puts $handle "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
puts "fill_gaps: [llength [[ord::get_db_block] getFills]] fill shapes written"
