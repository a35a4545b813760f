# Targets that a stage leaves unmet
# A stage that no later pass follows writes its result even when it misses a
# timing or routing target, so that the flow reaches sign-off, which judges
# the layout. The miss goes to stderr and to reports/misses/STAGE.txt, which
# the stage empties when it starts. A stage that a further pass follows fails
# on the miss instead, which starts that pass.

proc clear_misses {stage} {
  file delete $::build_dir/reports/misses/$stage.txt
}

proc leave_miss {stage message} {
  file mkdir $::build_dir/reports/misses
  set stream [open $::build_dir/reports/misses/$stage.txt a]
  puts $stream $message
  close $stream
  puts stderr "MISS: $stage: $message"
}
