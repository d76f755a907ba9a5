# Sizing and buffering on the routed database, with the router's own options:
# no cell moves and no second placement around the repaired paths, and hold
# padding only at endpoints that miss.
repair_design
repair_timing -setup -setup_margin $::eco_setup_aim -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves -skip_placing_again
