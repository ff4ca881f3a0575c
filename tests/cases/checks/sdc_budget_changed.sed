# The first 2.6 ns input budget of the stream-in port becomes 2.2 ns
0,/^set_input_delay 2\.6000 /s//set_input_delay 2.2000 /
