set core_side 500.0
set die_side 900.0
set margin_x 200.16
set margin_y 200.34
