# RELEASE 1.0 OUTLINE
# The supply points of release 1.0's die, which the six-lane chip keeps.
# POWER
# Each core supply pad feeds the core ring through its own link; the points
# sit on those links next to the pads (die coordinates, um).
[power]
sources.VDD = [["TopMetal2", 604.0, 324.98], ["TopMetal2", 2085.4, 517.48], ["TopMetal2", 2085.4, 1927.48], ["TopMetal2", 1900.0, 2086.66], ["TopMetal2", 496.0, 2086.66], ["TopMetal2", 323.72, 937.48], ["TopMetal2", 323.72, 727.48], ["TopMetal2", 323.72, 517.48]]
sources.VSS = [["TopMetal2", 496.0, 334.98], ["TopMetal2", 2089.12, 388.99], ["TopMetal2", 2089.12, 2008.99], ["TopMetal2", 2008.0, 2076.66], ["TopMetal2", 388.0, 2076.66], ["TopMetal2", 320.0, 820.99], ["TopMetal2", 320.0, 604.99], ["TopMetal2", 320.0, 388.99]]
