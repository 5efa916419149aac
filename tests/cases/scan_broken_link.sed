# ties the scan input of the netlist's first scan flop low, which cuts one link of one chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
