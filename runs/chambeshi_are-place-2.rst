chambeshi_are-place-2: wire estimates from the extraction rules
================================================================

The stock flow estimates every signal wire with one resistance and
capacitance per micron. The top's long buses run on M5 to M7, so this run
had every step estimate wires from the platform's extraction rules instead,
layer by layer. The netlist and floorplan were those of
chambeshi_are-place-1.

The worst slack moved by 66 ps only, but the repairs read more capacitance
on short wires and put in 29,230 more buffers. Timed on the same placement,
the two estimates gave -2,383.0 and -2,511.7 ps, so neither is the cause of
the misses. The run was dropped and the stock estimate kept.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-1
     - chambeshi_are-place-2
   * - WNS, TNS (ps)
     - -2,448.8, -5,992,435.9
     - -2,383.0, -9,587,847.3
   * - worst hold, ideal clocks (ps)
     - 13.2
     - 13.6
   * - global placement overflow
     - 0.0995
     - 0.0995
   * - cells (buffers)
     - 102,023 (65,433)
     - 132,380 (94,663)
   * - cells, taps and slices (um2)
     - 245,429 (56%)
     - 248,972 (57%)

Nothing was routed, so neither estimate was held against extraction.
