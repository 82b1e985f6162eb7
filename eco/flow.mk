# Late change: ECO of the closed slice and reassembly of the top
