set arrival_clock clk

# Release 1.2's figures 2 ns late
set release_arrivals {
    ss_100C_1v60 {6.039 6.271 6.454}
    tt_025C_1v80 {4.221 4.336 4.442}
    ff_n40C_1v95 {3.464 3.541 3.615}
}
set release_window 0.15

# No layout meets this limit
set insertion_limits {
    ss_100C_1v60 1.0
}
