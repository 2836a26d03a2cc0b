# RELEASE 1.0 BASE
# Rules that rebuild release 1.0's routed layouts into $(BASE).
