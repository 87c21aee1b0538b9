are_slice-signoff-8: the slice of route-9, one miss in IR
==========================================================

``signoff run signoff/are_slice.toml --out build/signoff/are_slice -j 6
--record`` on are_slice-route-9 ran in 23 minutes. Every check passed but
the static drop on VSS::

    fail drop/VSS: 1.0979 % (at most 1), 7.68 mV at input274 (270.756, 85.32)

VDD read 0.99%. The worst point is a port buffer at the east edge. The
slice's M5 straps come every 5.4 um from 1.38 um, so the last pair stands at
266.0 um and the cells in the last 5 um before the port edge draw their
current along the M2 rails alone. flow/are_slice/pdn.tcl now adds one pair
0.83 um inside the core's east edge. Setup +11.6 ps, hold +3.9 ps, power
57.7 mW, mutants and coverage passed; the figures that ``--record`` wrote
were not kept, since the run failed.
