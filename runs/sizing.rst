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
   * - 12
     - 29,442
     - 8,767
     - 13,170
   * - 16
     - 32,577
     - 9,447
     - 13,604
   * - 20
     - 36,887
     - 10,179
     - 14,155

A unit costs about 900 cells, and the rest of the slice about 18,700. Most of
that rest is the 512-bit registers at the ports and in the staging, which do
not change with N. N = 12 comes nearest the planned 26,000 cells a slice, so
the design is built at N = 12. It is still 13% above the plan. No function was
cut and nothing was added to reach a size.

The top's own logic synthesized to 64,143 cells once its buses were pipelined
across the die (chambeshi_are-place-14), 44,239 of them other than buffers and
inverters, against the planned 19,000 and the ceiling of 38,000. Most of it is
512-bit registers: the port registers, a spine stage for each half of the
stack, a register at each slice on the fill, receive, configuration and reset
buses, and the output queues that hold the beats in flight behind ``mac_tx``
and ``writeback``. The engine then holds about 300,000 cells (8 x 29,442 and
64,143) against the planned 227,000. The slice stays under its ceiling of
52,000; the top is over its ceiling of 38,000. Sign-off's size check, which
allows 1.5 times the ceiling with buffers and ties aside, has not been run on
either level yet.
