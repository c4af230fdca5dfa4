# Shift workload with random fill
# The window opens once the run's fill has put random data in every chain, and
# closes at the end of the last shift cycle, ahead of the dead cycle.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_window_from_ns"
to_ns = "shift_window_to_ns"
