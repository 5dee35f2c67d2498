set scb_mode shift
source [file join [file dirname [info script]] scb_slice_common.sdc]
