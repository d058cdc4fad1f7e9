# Abstract of a block for the level above

read_db $::env(FLOW_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)

# The level above places the block mirrored as well, which the abstract has
# to allow, and the writer gives no SYMMETRY line.
set file [open $::env(FLOW_OUTPUT)]
set text [read $file]
close $file
if {![regsub -line {^(\s*)CLASS BLOCK ;$} $text "&\n\\1SYMMETRY X Y ;" text]} {
  error "abstract: no CLASS BLOCK line in $::env(FLOW_OUTPUT)"
}
set file [open $::env(FLOW_OUTPUT) w]
puts -nonewline $file $text
close $file
