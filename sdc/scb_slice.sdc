# Used by synthesis and by place and route. It has the func clock and port
# budgets, with scan_en and scan_mode left free so that shift paths get hold
# repair. Sign-off times each mode from its own file.
set scb_mode flow
source [file join [file dirname [info script]] scb_slice_common.sdc]
