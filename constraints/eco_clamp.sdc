# Clamp of one channel, synthesized alone for the ECO

# Give the clamp 100 ps of the period, because it lands in lane stage 1 ahead of the factor decode
create_clock -name clamp -period 888
set_input_delay 0 -clock clamp [all_inputs]
set_output_delay 788 -clock clamp [all_outputs]
