# Full load: the workload run's sustained window, between the drains that it prints
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
