set signal_layers Metal2-TopMetal1
set clock_layers Metal4-Metal5
set north_end 1100.0
