# Tie the first scan input of the netlist low, which cuts one chain
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
