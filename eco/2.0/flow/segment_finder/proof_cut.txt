# Registers of the top whose data alone are compared with the previous release. Each loaded in every
# cycle there and holds while its value is unused here. The top has none: every gate of the top holds a
# register that held through a multiplexer before.
