Slice synthesis at four lanes
=============================

Run ``slice-lanes-4`` synthesized the slice with four LLR lanes and
``fakeram7_256x32`` banks, the smallest size that the specification accepts,
to see what the lane count buys. It ran the project's synthesis script
unchanged, on four threads, at commit 1ff563e.

The frozen RTL cannot take four lanes from a parameter. ``LANES`` is a local
parameter of the package and of the weight unit, the word path, the combine
unit and the bank wrapper spell out 64-bit words and eight lanes, and the
bank wrapper names ``fakeram_256x64``. The run therefore used a copy of the
RTL and of the constraints in a build folder outside the repository, with
these edits and no others:

- package and weight unit: ``LANES`` 4
- weight unit, combine unit and word path: LLR words, weighted words, square
  pairs, write-back, deferred-write and history data of 32 bits, the lane
  loop of the adders over 4 lanes and the energy sum over 2 pairs
- bank arbitration and word path: write data and capture registers of
  8 x 32 bits
- bank wrapper: ``fakeram7_256x32``, with a 32-bit collar, scan fold and
  compare
- input FIFO: 69 bits an entry (32 LLR bits and the 37 tag bits)
- slice: ``in_llr`` of 32 bits, and drain read data of 32 bits, widened with
  zeros into the drain's 64-bit data beat
- constraints: the 10% derate of the typical-only macros names
  ``fakeram7_256x32`` in place of ``fakeram_256x64``

The copy leaves out two pieces that a four-lane slice would need: the split
of each 64-bit ingress word into two halves (a phase bit and a 32-bit
multiplexer ahead of the FIFO), and a drain that packs two bank words into
one beat. Both are small beside the difference below. The same method on an
unchanged copy gave the slice's netlist byte for byte (37,898 cells), so the
difference comes from the edits alone.

Results
-------

================================ ================== ==================
Figure                           Eight lanes        Four lanes
================================ ================== ==================
Cells                            37,898             33,649
Flops                            14,326             13,294
Clock gates                      808                763
Cell area, without macros        7,023.1 um2        6,356.8 um2
Banks                            8 x 256x64,        8 x 256x32,
                                 5,617.9 um2        2,809.0 um2
================================ ================== ==================

::

  # written by tools/synth.tcl
  cells 33649
  flops 13294
  macros 9

Four lanes save 4,249 cells (11%) and 666 um2 of cells. The flops saved
(1,032) are those of the lane-wide registers: the LLR bits of the input
FIFO, the weight pipeline, the forwarding registers of the combine unit and
the bank capture registers. The floorplan's sizing formula would give the
four-lane slice a core of about 165.0 x 110.2 um, mostly because the banks
are half as wide. That figure was computed, not floorplanned.

The slice stays at eight lanes. Four words per cycle over four slices need
one 64-bit word per cycle in each slice, and four lanes halve that, so four
slices would carry two words per cycle. The four-lane slice is also still
above the estimate of 32,000 cells, because the units that make the excess
do not depend on the lanes (below).

Cells by unit
-------------

A second synthesis of the unchanged RTL kept the hierarchy with the logic
optimized across it, so that the cells can be counted by unit. It ran the
same script with one added line that keeps the hierarchy and one that
reports the cells by module. It came to 37,958 cells and the same 14,326
flops, 60 cells more than the flat netlist that the flow uses.

===================================================== ======== ========
Unit                                                  Cells    Flops
===================================================== ======== ========
metric register file                                  13,945   6,583
occasion map                                          5,167    3,328
timeline                                              3,171    795
bank wrappers, eight (without the macros)             3,381    560
combine pipeline                                      2,492    508
weight multiply                                       2,484    464
input FIFO                                            2,025    1,226
word path control and bank arbitration                1,576    74
register slave                                        1,073    291
drain                                                 1,043    225
event FIFO                                            528      161
context table wrapper (without the macro)             403      70
March C- and the slice's own logic                    670      41
total                                                 37,958   14,326
===================================================== ======== ========

Unchecked
---------

- The four-lane copy was neither simulated nor proven equivalent to
  anything, and it was not placed. Its timing was not looked at.
- The hierarchical build is for counting only. The flow keeps the flat
  netlist.
