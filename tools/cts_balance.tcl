# Evens out the built tree with the macro clock pins hung on it; the router's own command.
repair_clock_tree -max_skew 25 -max_slew 40
