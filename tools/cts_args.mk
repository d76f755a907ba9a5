# Tree options of the router's own: no inverters, and the skew and slew bounds
# that tools/cts_balance.tcl also keeps.
export FLOW_CTS_TOOL_ARGS := -no_inverters -max_skew 25 -max_slew 40
