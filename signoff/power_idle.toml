# Idle: from 100 ns, after reset and power-up, to the end of the idle run
[power]
from_ns = 100.0
