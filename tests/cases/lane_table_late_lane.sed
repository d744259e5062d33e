# Lane report with dac_data[2]'s rising edge arriving at 9.9 ns, far past the +1.5 ns end of its window
/^section dac dac_data\[2\] rise max$/,/^section /s/^\( *\)[0-9][0-9.]*\(   data arrival time\)$/\19.9000\2/
