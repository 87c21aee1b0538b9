chambeshi_are-place-20: fanout changes in the scheduler and the queues
=====================================================================

Against chambeshi_are-place-18 this run brought back the scheduler's
one-hot fetch pointer and added two fanout changes:

* the scheduler's threshold has a copy for each slice's twelve units, so
  that one register no longer drives all 96 credit comparisons (about
  400 ps of buffers in chambeshi_are-place-17);
* each output queue keeps a copy of its one-hot read select for every
  64-bit lane of the ring, instead of one select driving all 594 bits (the
  read select to head path was -342.8 ps in chambeshi_are-place-13 and
  -271.5 ps in chambeshi_are-place-18).

The layout ran with three threads. The read select paths of -270 ps left,
but the ten copies of the select followed their lanes of the ring, which
the placer spread between the north group register and the pins, and the
port ready now crosses 430 um to reach them::

    slack_ps  depth  span_um  startpoint                          endpoint
    -471.2    9      653      u_tx_merge.north_beat[590]          u_tx_queue.g_entry[*].stored[590]/D
    -452.0    14     432      mac_tx_tready                       u_tx_queue.read_select[72]/D
    -433.5    20     1        u_tx_queue.write_pointer[2]         u_tx_queue.write_pointer[2]/D
    -294.1    7      287      ingest_tdata[405]                   u_ingest.in_chunk_nonzero[25]/D
    -261.4    13     488      u_receive.g_spine[0].group_seq[2]   u_receive.g_slice[0].r3_seq[2]/D
    -238.2    10     266      u_scheduler.outstanding[65]         u_ingest.s2_outstanding/D

No scheduler path is in the worst 30. The transmit queue decides the run,
and its ring, 4,752 registers outside any box, is where the placement
differs most between runs. None of the RTL of runs 16 to 20 is kept: the
files are back at the RTL of chambeshi_are-place-14 but for the base copy,
which chambeshi_are-place-21 tries alone.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-14
     - chambeshi_are-place-20
   * - WNS, TNS (ps)
     - -329.9, -8,251.3
     - -471.2, -46,981.4
   * - worst hold, ideal clocks (ps)
     - 20.6
     - 20.3
   * - placed cells (buffers and inverters)
     - 102,967 (58,570)
     - 115,132 (68,763)
   * - cells, taps and slices (um2)
     - 241,057 (56%)
     - 243,859 (57%)

The testbench, built with assertions on, passed all twelve runs with this
RTL, the workload at 2.001 cycles per block. Timing is the placement
estimate at the slow corner under ideal clocks. Nothing was routed.
