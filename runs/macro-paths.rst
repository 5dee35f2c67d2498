Macro paths of the release design
=================================

The specification asks every functional macro path to meet 714 ps in all
eight placements, with the collars in place, reported per macro. The table
below is ``make check-macros`` of the same ``make signoff`` as
``top-signoff-3`` (commit bac3555, layout ``top-route-6``), turned into a list
by ``make macro-table``. Each figure is the worst slack in flat timing of
both levels with extracted wires, at SS for setup and at FF for hold, in
``func`` and in ``mbist``.

The SRAM macros have typical-only timing models, which the constraints
derate by 10% to each corner, so every figure here is an estimate.

* Worst setup slack, every pin group and mode: +59.5 ps, into the write
  data of the context table (``wd_in[34]``, from ``u_timeline.evt_busy``), in
  every slice.
* Worst setup slack out of read data: +324.2 ps, bank 6.
* Worst hold slack: +15.5 ps, into the address of bank 1 (``addr_in[5]``,
  from ``u_drain.drn_addr[8]``), in every slice.
* The eight slices agree within 0.1 ps.
* ``func`` and ``mbist`` read the same, because both leave the collar muxes
  free. The ``func`` columns therefore hold the March engines' paths through
  the collars as well, which bounds the functional paths from above.

.. include:: macro-paths-table.rst
