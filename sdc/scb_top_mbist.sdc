# BIST is started by a write to BIST_CONTROL over the register port, and no
# pin selects it. The collar muxes in the slices are therefore left free in
# func as well, where the March engines' paths through them are timed at
# speed beside the functional ones. This mode repeats func so that the BIST
# run has a timing view of its own at every corner.
set scb_mode mbist
source [file join [file dirname [info script]] scb_top_common.sdc]
