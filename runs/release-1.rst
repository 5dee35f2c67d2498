Release 1.0 run
===============

Release 1.0 was built and judged on a fresh clone of commit bac3555, as a
new user would take it: the repository's own files, the installed tools and
an empty build folder, with nothing copied from another checkout. These runs
followed one another on that clone and its build.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Step
     - Result
     - Time on eight cores
   * - ``make signoff``: both levels to GDS, the sign-off command whole on
       the slice and on the top, the project's own checks
     - exit 0; SIGNOFF PASS on both (``slice-signoff-4``,
       ``top-signoff-3``); every own check passed
     - 78 minutes
   * - ``signoff run signoff/scb_top.toml --record``
     - SIGNOFF PASS; the top's moved figures written to ``runs/signoff.csv``
     - 42 minutes
   * - ``make handoff``
     - every view built, none missing or empty
     - 72 s
   * - ``signoff run signoff/scb_slice.toml --release``
     - SIGNOFF PASS with the release bars
     - 33 minutes
   * - ``signoff run signoff/scb_top.toml --release``
     - SIGNOFF PASS with the release bars, the level check on the slice included
     - 49 minutes

The lock check is not applicable in the clone, which has no locked limits
beside it. ``signoff run --only lock`` passes at both levels in the working
checkout, whose limits equal the lock.

Release 1.0 is commit 5e6c098, which was tagged ``v1.0`` where it was made
(a clone carries no tags). It differs from bac3555 in
documents, run records, the renewed ``runs/signoff.csv`` (the file that the
release runs compared with), the chain map traced in the release netlists,
the proofs of the surviving mutants (``tests/mutants``, ``tools/equiv.mk``),
and two make targets (the CI step of the miter proof and ``make
chain-map``). No layout stage and no sign-off check but the record reads
any of these, so the build of bac3555 is the build of the release.

The hand-off views were searched for paths of the machine (``/var``,
``/opt``, ``/work``, ``/root``) and hold none. No netlist, database, GDS,
SPEF, log or PDK file is committed.
