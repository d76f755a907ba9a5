# Takes the reset term out of the retry list's gate enable.
s/ || (bist_bus != bist_q) || !rst_n;$/ || (bist_bus != bist_q);/
