# the bench run whose activity gives standard-cell power, over its run proper: the window opens
# once the init tables are loaded and closes when the run's traffic has ended (FIGURE lines of the bench)
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
