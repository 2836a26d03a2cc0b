setup 0.180
hold 0.150
parasitics routed
clocks propagated
