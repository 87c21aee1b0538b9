# The first scan input of the netlist, taken off its chain and tied to scan_en
0,/\.SI([^)]*)/s//.SI(scan_en)/
