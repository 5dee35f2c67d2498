# Writes the slice timing views that the top reads. It is the flow's setting,
# with scan_en and scan_mode free so that the views keep their test arcs, but
# without driving cells, because the view writer adds the clock port's driving
# cell to every arc and the top drives the slice pins with its own cells. The
# test pins keep their setup arcs.
set scb_mode flow
set scb_drivers 0
set scb_views 1
source [file join [file dirname [info script]] scb_slice_common.sdc]
