# BIST is started by a write to the slice registers (bist_start), and no pin
# selects it. The collar muxes are therefore left free in func as well, where
# the March engine's paths through them are timed at speed beside the
# functional ones. This mode repeats func so that the BIST run has a timing
# view of its own at every corner.
set scb_mode mbist
source [file join [file dirname [info script]] scb_slice_common.sdc]
