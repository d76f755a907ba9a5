# Makes the buffer of the first output port an inverter, with the same pins.
0,/^ BUF[0-9a-z]*_ASAP7_75t_S\{0,1\}L \(output[0-9]* \)/s// INVx3_ASAP7_75t_L \1/
