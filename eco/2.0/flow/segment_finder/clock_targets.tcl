set arrival_clock clk

# RELEASE 1.2
# Late arrivals of clk at the port registers of release 1.2's routed top, on its own parasitics of each
# corner, one corner a session, with the 5% late derate: first, mean and last (ns).
set release_arrivals {
    ss_100C_1v60 {4.039 4.271 4.454}
    tt_025C_1v80 {2.221 2.336 2.442}
    ff_n40C_1v95 {1.464 1.541 1.615}
}

# BOUNDS
# The chip takes clk as release 1.2 gave it. The mean stays within release_window of release 1.2's
# mean, and no port register comes earlier than release 1.2's first or later than its last by more.
set release_window 0.15

# Latest arrival at a port register (specification, Clock distribution)
set insertion_limits {
    ss_100C_1v60 4.6
}
