# Slew margin of the clock ECO's timing passes
#
# On the top rebuilt through the clock stages, the final extraction read
# _26231_/A at 320.03 ps against the cells' 320 ps limit, where these passes
# had read it just under, and nine pins lay within 10 ps of the limit. The
# passes therefore hold every pin to 310 ps: a design-wide max transition is
# set as the database is read, and the timer takes the lower of it and each
# pin's own limit. Reading the SDC again leaves it in place. The final views
# and sign-off read the cells' own limits.
set eco_max_transition 310
rename read_db read_db_unmargined
proc read_db {args} {
  read_db_unmargined {*}$args
  set_max_transition $::eco_max_transition [current_design]
  puts "clock eco: pins held to $::eco_max_transition ps of slew"
}
