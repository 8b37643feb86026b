set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The model is written without the neighbours' drivers, since a driving cell on the clock
# port would count into every arc of the model.
set constraints $::env(VIEWS_WORK)/model_$corner.sdc
set input [open $::env(VIEWS_SDC)]
set output [open $constraints w]
while {[gets $input line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $constraints

write_timing_model -library_name aec_$corner -cell_name aec $::env(VIEWS_OUT)
