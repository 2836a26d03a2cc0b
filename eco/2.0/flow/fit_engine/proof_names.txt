# Registers whose names changed since the previous release: the name in the netlist, then the name in the
# previous release's RTL. Each payload pipe of the tangent unit has a register a stage now, so that every
# stage can take its own clock.
u_tangent_unit.*_shift[*].held u_tangent_unit.*_pipe[*]
