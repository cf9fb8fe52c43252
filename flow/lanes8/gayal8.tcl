# FLOORPLAN
set core_side 1753.92               ;# 58 steps of 30.24 um, the step nearest 53% at the start
set die_side 2439.36                ;# core and two margins
set corr_level corr8
