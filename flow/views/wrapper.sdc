# CLOCKS
create_clock -name ck_mc -period 1176.5 [get_ports ck_mc]
create_clock -name hclk -period 2500.0 [get_ports hclk]
set_propagated_clock [all_clocks]
# The block synchronizes every crossing itself, so the wrapper times each
# port against its own clock alone.
set_clock_groups -asynchronous -group ck_mc -group hclk

# DRIVERS AND LOADS
set_input_transition 20 [all_inputs]
set_load 4.0 [all_outputs]

# MESH CROSSPOINT
set_input_delay -clock ck_mc -max 530 [get_ports -filter "direction == input" mesh_*]
set_input_delay -clock ck_mc -min 0 [get_ports -filter "direction == input" mesh_*]
set_output_delay -clock ck_mc -max 530 [get_ports -filter "direction == output" mesh_*]
set_output_delay -clock ck_mc -min 0 [get_ports -filter "direction == output" mesh_*]

# SEQUENCER
set_input_delay -clock ck_mc -max 470 [get_ports -filter "direction == input" seq*]
set_input_delay -clock ck_mc -min 0 [get_ports -filter "direction == input" seq*]
set_output_delay -clock ck_mc -max 470 [get_ports -filter "direction == output" seq*]
set_output_delay -clock ck_mc -min 0 [get_ports -filter "direction == output" seq*]

# AHB-LITE
set_input_delay -clock hclk -max 1250 [get_ports -filter "direction == input" {ahb_* hresetn}]
set_input_delay -clock hclk -min 0 [get_ports -filter "direction == input" {ahb_* hresetn}]
set_output_delay -clock hclk -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay -clock hclk -min 0 [get_ports -filter "direction == output" ahb_*]

# SCAN, BIST AND RESET PINS
set_input_delay -clock ck_mc -max 235 [get_ports {scan_in* mc_rst_n bist_sel*}]
set_input_delay -clock ck_mc -min 0 [get_ports {scan_in* mc_rst_n bist_sel*}]
set_output_delay -clock ck_mc -max 235 [get_ports {scan_out* bist_done bist_fail}]
set_output_delay -clock ck_mc -min 0 [get_ports {scan_out* bist_done bist_fail}]
