Integration notes
=================

These notes are for the NIC integration team. The engine is placed once per
400GbE port, so a 2x400GbE NIC holds two. Ports and registers are in
doc/interface.rst.

Host sequence for a job
-----------------------

1. Check that ``STATUS.running`` is 0 and ``STATUS.idle`` is 1.
2. Write ``WORKER_ID``, ``AGG_BASE``, ``RETRY_TIMEOUT``, ``RETRY_LIMIT``,
   ``BATCH``, ``WATERMARK`` and ``UNIT_ENABLE``. Each write answers OKAY, or
   ERROR for a value out of range.
3. Arm the DMA engine with each enabled unit's stream, then write 1 to
   ``CONTROL``. The engine starts requesting batches at once.
4. Poll ``STATUS.done`` and ``STATUS.error``. When done, write 0 to
   ``CONTROL`` and wait for ``STATUS.idle``.

The write-back stream carries every summed block with its unit, index and
scale. The host converts the sums back to floating point with the scale it
chose, as in the SmartReduce paper (Section IV, "Numerical Format").

DMA engine
----------

The DMA engine answers each batch request with exactly one batch: at least one
block, at most the requested number, of the requested unit, in index order,
ending with ``ingest_tlast``. The stream of a unit is sent dense, zero blocks
included, and its last block has the final flag. For an empty stream the DMA
sends one all-zero block with the final flag.

Reset and abort
---------------

A core reset (``rst_n``) stops the engine and drops every round in flight.
The DMA channels and the NIC's packet builder must be drained or reset with
``rst_n``, and the host must abort the job on the switch, because the
aggregators still hold the rounds in flight. The engine discards ingest until
the host starts a new job, so the host starts it only after the DMA has
delivered or dropped every batch of the old job.

An AHB reset (``hresetn``) alone also stops the engine, and every register
returns to its reset value. The host must write the configuration again.

Clocks and timing at the boundary
---------------------------------

``clk`` runs at 1.125 GHz and enters at the notch's inner corner. ``hclk`` is
the 400 MHz fabric clock, asynchronous to ``clk``. In scan shift both run at
100 MHz from the tester, with ``test_mode`` and ``scan_en`` high.

.. list-table:: Port budgets, outside delay in the functional mode
   :header-rows: 1

   * - interface
     - edge
     - budget
   * - DMA ingest
     - the notch's west-facing edge
     - 400 ps
   * - DMA write-back
     - the notch's south-facing edge
     - 400 ps
   * - MAC TX
     - south edge, west half
     - 355 ps (460 ps after the ECO)
   * - MAC RX
     - east edge (south edge, east half, after the ECO)
     - 355 ps (445 ps after the ECO)
   * - AHB-Lite
     - north edge
     - 1.1 ns

Every data port of the engine has a register next to its pin.

Hand-off views
--------------

``make layouts`` builds both levels to GDS, and the slice's views for the
top. The slice's views are written from its routed database with its
extracted parasitics, each corner in a session of its own, from the slice's
functional constraints without their input drivers:

.. list-table::
   :header-rows: 1

   * - view
     - file under build/flow/
   * - slice abstract (LEF)
     - are_slice/are_slice.lef
   * - slice timing, SS, FF and TT (Liberty)
     - are_slice/are_slice_slow.lib, _fast.lib, _typ.lib
   * - slice layout, DEF and GDS
     - are_slice/final.def, are_slice/final.gds
   * - slice netlist
     - are_slice/results/asap7/are_slice/base/6_final.v
   * - slice parasitics (SPEF)
     - are_slice/results/asap7/are_slice/base/6_final.spef
   * - top layout, DEF and GDS, with the slices merged
     - chambeshi_are/final.def, chambeshi_are/final.gds
   * - constraints
     - constraints/ (one SDC a level and mode)

Sign-off extracts its own netlists and parasitics of both levels into
build/signoff/NAME/layout/final.v and parasitics/CORNER.spef, which the flat
timing check reads.
