# Partial load: clocks 800 to 4704 of the partial run, whole eight-clock periods of the
# quarter-rate quad stream after its last fill (clock 771)
[power]
from_ns = 710.4
to_ns = 4177.5
