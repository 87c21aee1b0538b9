chambeshi_are-place-19: the committed RTL again
===============================================

Runs 16 to 18 moved paths that none of their changes touched, so the RTL
of chambeshi_are-place-14 was put through synthesis and layout once more,
with six threads and the same slice views. The netlist came out byte for
byte the same as that of chambeshi_are-place-14, and so did the placed
DEF. The figures are the same to the last digit::

    wns max -329.89
    tns max -8251.26
    worst slack min 20.56

The flow is repeatable for a given netlist. What runs 15 to 18 show is
that the placement of the registers and logic outside the boxes changes a
great deal with any change to the netlist, even one that adds a few
hundred registers far from the paths that moved. A single run therefore
says little about a change of the RTL unless the paths it aims at are
held in place.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-14
     - chambeshi_are-place-19
   * - WNS, TNS (ps)
     - -329.9, -8,251.3
     - -329.9, -8,251.3
   * - worst hold, ideal clocks (ps)
     - 20.6
     - 20.6

Timing is the placement estimate at the slow corner under ideal clocks.
Nothing was routed.
