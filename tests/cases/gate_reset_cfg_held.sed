# The held configuration loads at every edge that its gate lets through,
# which includes every hclk edge of hresetn.
/always_ff @(posedge held_clk)/,/^  end$/s/^\( *\)if (cfg_launch) begin$/\1begin/
