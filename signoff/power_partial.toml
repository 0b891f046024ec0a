# Partial load: the partial run's quarter-rate stream, between the drains that it prints
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
