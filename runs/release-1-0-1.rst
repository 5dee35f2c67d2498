Release 1.0.1 run
=================

Release 1.0.1 changes the hand-off timing views and adds the check that
compares them with the routed levels. This record says why the sign-off of
release 1.0 stands for it, and what was run on a clean checkout.

Files changed since release 1.0
-------------------------------

``git diff --name-status 5e6c098`` lists these files. None of them is read
by a layout stage or by the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Read by
   * - ``flow/handoff.mk``, ``flow/handoff_sdc.tcl``,
       ``flow/handoff_readme.py``, ``flow/view_derate.py`` (new)
     - ``make handoff`` only. The two rules added to ``flow/handoff.mk``
       for the chain lists name the scan stitching stage as their source
       and have no recipe.
   * - ``checks/views.mk``, ``checks/view_timing.tcl``,
       ``checks/view_check.py``, ``checks/view_limits.txt`` (all new)
     - ``make check-views``. Its target-specific thread count is private to
       the view sessions.
   * - ``Makefile``
     - make. The changes add the include of ``checks/views.mk``, the
       ``check-views`` step of ``handoff``, ``signoff`` and ``ci``, and two
       help lines. No variable or rule of a layout stage changed.
   * - ``README.md``, ``doc/*.rst``, ``checks/README.rst``,
       ``tools/README.rst``, ``runs/*.rst``
     - readers, and ``make docs``

The sign-off configurations read the RTL, the constraints in ``sdc/``, the
macro models, ``design.json``, the build files of both levels and
``runs/signoff.csv``, and none of these changed. The layout stages read
``flow/flow.mk``, ``flow/backend.mk``, the stage scripts, ``tools/`` but its
README, and the same sources, also unchanged. ``make signoff`` was therefore
not run again, and the sign-off of release 1.0 (``slice-signoff-4``,
``top-signoff-3`` and the release bars in *Release 1.0 run*) stands for
release 1.0.1.

Clean checkout
--------------

A fresh clone of commit e804156 with an empty build folder ran ``make -j4
handoff``. It built both levels from their sources to GDS, every hand-off
view, and ran ``make check-views``, in 579 s on four jobs. The layouts are
those of release 1.0: 49,236 cells in the slice and 44,021 in the top, and
the routed DEF of the top and the final stage reports of both levels equal
those of the working build. All 36 correlation reports and both pin sets passed, with
the figures of *View correlation on the release layout*, and every report
and view equals the working build's byte for byte. The views hold no path
of the machine. The later commits of the release change the thread count
of the view sessions, which was meant to be one, and documents.

Confirmation sign-off run
-------------------------

``make signoff`` was then run on a fresh clone of the release commit,
ae6c844, with an empty build folder, as a further check that the release
does not need. It took 12,169 s. For about twenty minutes of the slice's
run a CI run shared the machine.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Verdict
     - Detail
   * - slice
     - SIGNOFF FAIL, 27 checks passed, ``gatesim`` failed
     - one item of 24: ``final/test=sweep`` from all ones had no verdict
       after the command's limit of 20 minutes, a time-out and not a
       mismatch. Setup +22.9 ps, hold +8.4 ps, 9,050.1 um2 of cells and
       37,898 synthesized cells, as in ``slice-signoff-4``.
   * - top
     - SIGNOFF FAIL, 28 checks passed, ``levels`` failed
     - ``levels`` reads the slice's verdict. Every check of the top itself
       passed, ``gatesim`` and ``drc`` among them. Setup +29.0 ps, hold
       +7.0 ps, 7,303 um2 of cells, 24,627 synthesized cells and 404.4 mW,
       as in ``top-signoff-3``.
   * - own checks
     - all passed
     - ``make checks``, ``make layout-checks`` and ``make check-views``

The slice's ``gatesim`` group was started again alone on the same build
(``signoff run signoff/scb_slice.toml --only gatesim -j 6``), beside the
top's run. It had not finished when the session ended, and its sweep tests,
whose time-out failed the whole run, had not begun, so it gave no verdict.
The time-out is open: the next whole run should have the machine to
itself, as the release 1.0 run had.

Not run
-------

* The command's release bars on the 1.0.1 build.
* ``make equiv-mutants`` and ``make model``, which lie outside CI and whose
  inputs did not change.
