Slice size against the sizing parameter
=======================================

The slice was synthesized alone at three values of ``UNITS_PER_SLICE`` with
the project's synthesis script and the slice's functional constraints, at the
slow corner, from the RTL of commit 6b8a3cb. Only the parameter differs.

.. list-table::
   :header-rows: 1

   * - N
     - cells
     - registers
     - cell area (um2)
     - engine, 8 slices and the top's own 35,000 cells
   * - 12
     - 29,442
     - 8,767
     - 13,170
     - about 271,000
   * - 16
     - 32,577
     - 9,447
     - 13,604
     - about 296,000
   * - 20
     - 36,887
     - 10,179
     - 14,155
     - about 330,000

A unit costs about 900 cells, and the rest of the slice about 18,700. Most of
that rest is the 512-bit registers at the ports and in the staging, which do
not change with N. N = 12 comes nearest the planned 26,000 cells a slice, so
the design is built at N = 12. It is still 13% above the plan. The top's own
logic synthesized to about 35,000 cells, against the planned 19,000, most of it
in the 512-bit port, spine and output-queue registers. No function was cut and
nothing was added to reach a size. Both levels stay under their ``cells``
ceilings (52,000 for the slice, 38,000 for the top).
