over the limit of 1.000 ns (insertion_limits)
from release 1.2's 6.271 ns, over 0.150 ns (release_window)
before release 1.2's 6.039 ns (release_window)
