Timing ECO on the routed top
============================

Run ``top-route-5`` rebuilt the top after the whole sign-off run on
``top-route-4`` failed the static IR limit, and after trial runs with a
denser grid showed how little it took to upset the ingress paths.

Causes
------

- The sign-off command gives a hardened block its own run's power (48.2 mW
  a slice) at its supply pins. With it, the top's grid dropped 2.9% on VDD
  and 3.5% on VSS at the slice pins, against 2% (whole run on
  ``top-route-4``). The current of a slice
  pin enters the top's M7 straps near the middle of the slice, and the M8
  straps, which join M7 to the M9 feed, stood 21.6 um apart.
- Denser straps moved the placement a little, and the routed top then
  missed setup by 42 ps on the ingress paths. On the global routes the
  trunk's west branch reads tens of ps slower at FF than once routed, so
  hold repair padded the ingress paths, whose reference register sits on
  another branch, with 65 to 90 ps more delay than the routed top needs
  (hold slack of the routed ingress paths up to +90 ps at FF). The amount
  depended on the placement.
- With the skid registers at the mean arrival, the ingress valid paths
  still needed hold delay at the input ports, where it also lay on their
  long setup paths.

Fixes
-----

- M8 straps at 10.8 um and the M7 straps over the slices at 5.4 um. The
  whole sign-off run on this layout (``top-signoff-2``) reads 1.72% on both
  rails, as a trial of the IR check alone had.
- Setup is repaired after the tree and on the global routes, and hold is
  left to a new ECO stage on the routed and extracted top, which locks the
  routed cells, repairs setup and then hold (margin 5 ps), legalizes the new
  cells and reroutes only the nets of new, resized or moved cells. It
  added 5,185 cells and rerouted their nets with no router marker.
- The skid registers and their clock gates hang on a root of their own,
  balanced 20 ps ahead of the west column at the tree stage. Once routed
  they sit 13 ps after the decoder port registers, inside the port-skew
  window.

Results
-------

================================ ================ ================
Figure                           ``top-route-4``  ``top-route-5``
================================ ================ ================
Setup slack, top                 +27.8 ps         +20.6 ps
Hold slack, top                  +3.1 ps          +10.1 ps
Flat setup slack (func, mbist)   +10.7 ps         +2.0 ps
Flat hold slack                  +2.1 ps          +7.5 ps
Port registers at SS             461 to 510 ps    480 to 504 ps
Skew across levels, flat         25.9 to 47.2 ps  21.6 to 33.4 ps
Clock insertion, flat            521 ps           519 ps
Static IR drop, worst rail       3.49%            1.72%
Router markers                   0                0
Cells                            46,692           45,411
SLVT share                       13.5%            18.2%
================================ ================ ================

Flat setup keeps 2.0 ps, on a decoder output port path, which flat timing
reads against a mean arrival that includes the slices' registers. The IR
figures rest on typical-only SRAM models and are estimates.
