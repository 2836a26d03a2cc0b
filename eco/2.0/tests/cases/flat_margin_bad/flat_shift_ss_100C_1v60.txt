setup 2.500
hold 0.150
parasitics routed
clocks propagated
