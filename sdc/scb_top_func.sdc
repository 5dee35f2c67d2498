set scb_mode func
source [file join [file dirname [info script]] scb_top_common.sdc]
