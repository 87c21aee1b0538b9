are_slice-place-2: block-queue banks in facing pairs
=====================================================

Run 1 missed on a bank's write-data pin, whose register could not stand
near it. Here the banks stand in two pairs. In each pair the west bank is
MY and the east bank R0, so that both pin edges face a 23.3 um channel that
keeps 14.7 um of rows between the halos. The index FIFO and the receive
buffers follow as before.

The bank paths now met, but the whole slice got slower. The worst paths
were the port registers, which global placement drew away from the port
edge towards the SRAMs and the units::

    slack    end                               start                                         launch  logic   wire buf distance  length
    -369.4   tx_data[111]                      tx_data[111]$_DFF_P_/CLK                       125.4   43.8  156.6   4  194.14  205.48
    -274.8   g_unit[10].u_unit.entry_1[27]/D   g_unit[10].u_unit.round_sequence[7]/CLK        245.8  377.4  232.5   5  114.38  121.29
    -230.3   fill_data_q[204]/D                fill_data[204]                                 600.0    0.0   65.3   6  251.06  295.86

With 600 ps of the period outside the slice, a port register must stand
within some 100 um of its pin. The fix is run 3: the port registers are
held in a band along the port edge, and setup is repaired on the placement.

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-place-1
     - are_slice-place-2
   * - WNS, TNS (ps)
     - -141.8, -141.8
     - -369.4, -116,107.9
   * - worst hold, ideal clocks (ps)
     - -2.5
     - -2.4
   * - global placement overflow
     - 0.0991
     - 0.0981
   * - cells, taps and SRAMs (um2)
     - 15,268
     - 15,425

Neither run repaired setup after placement, which the stock flow leaves to
the clock tree step, so both sets of figures are raw placement.
