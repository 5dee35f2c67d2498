Spine columns balanced, slice views with wires
==============================================

Runs ``top-route-3`` and ``top-route-4`` took the top from its placement
through the clock tree, routing and fill again, after the first whole
sign-off of the top had failed port skew and flat timing had missed setup
at SS.

Causes
------

- The tree builder gives each spine column a tree as deep as its registers
  need. The four columns came out at 359, 389, 401 and 432 ps at SS, while
  the slice registers beside them all sit near 443 ps. The east column's
  spine therefore clocked 84 ps before its slices, so flat setup missed by
  19.5 ps on slice-to-spine paths there, and its decoder port registers lay
  51 ps before the mean arrival that the port-skew rule counts from.
- The slice views were written from an extraction that never reached the
  timer, which sees extracted wires only through a SPEF file. The views had
  no wire delay at all: the slice's clock tree path read 114 ps against the
  172 ps that the routed slice measures, and a ``bist_fail`` output arc
  read 150 ps short. The top's repair took such paths for safe, and flat
  timing found one of them 6.6 ps short once the spine was balanced.
- Hold was repaired twice at the top, on placement estimates and again on
  the global routes. The first pass padded the ingress paths against a
  clock picture that the balance changes, and the delay cells it left (up
  to 72 ps of hold slack at FF) cost those paths their setup at SS.

Fixes
-----

- A chain of buffers ahead of each spine root brings the column within half
  a buffer of its slices' registers (one to four stages), and the
  constraints are read again before repair so that the port budgets count
  from the new mean.
- The views read their extraction back through a SPEF file, one corner a
  session as before.
- Hold is repaired once, on the global routes, with a margin of 15 ps; the
  setup margin is 10 ps.
- The clock port net keeps the default width from the pin to the first
  buffer. Under the wide rule, ``top-route-3`` had one rectangle-only
  marker where the wire met the M7 pin.

Results
-------

Routed and extracted, flow constraints, slack at SS for setup and at FF for
hold. Flat figures come from ``make check-flat`` and ``make check-clock``
on the same layout.

=================================== ================ ================ ================
Figure                              ``top-route-2``  ``top-route-3``  ``top-route-4``
=================================== ================ ================ ================
Spine column means at SS            359 to 432 ps    443 to 455 ps    443 to 453 ps
Port registers at SS                389 to 467 ps    476 to 496 ps    461 to 510 ps
Setup slack, top                    +14.5 ps         +11.2 ps         +27.8 ps
Hold slack, top                     +9.3 ps          +9.3 ps          +3.1 ps
Flat setup slack (func, mbist)      -19.5 ps         +2.7 ps          +10.7 ps
Flat hold slack                     +8.0 ps          +8.5 ps          +2.1 ps
Skew across levels, flat            99.2 ps          19.6 to 32.2     25.9 to 47.2
Router markers                      0                1                0
Cells                               45,959           47,461           46,692
=================================== ================ ================ ================

Column means are taken at the clock tree stage on placement estimates,
port-register arrivals on the routed and extracted top. The hold
slack of ``top-route-4`` is thin: the worst path is a shift between two
entries of the decoder output buffer, and no hold ECO stage exists yet.
