# Registers of the engine whose data alone are compared with the previous release. Each loaded in every
# cycle there and holds while its value is unused here, behind a gate of its own. The proof clocks them
# from the gate's clock input, and the bench answers for the cycles in which they hold.

# Window station data, loaded with in_valid, read and passed on only with out_valid
u_window_station.out_bunch_crossing
u_window_station.out_hit_valid
u_window_station.out_tube
u_window_station.out_radius

# Result station data, loaded with in_valid or own_valid, passed on only with out_valid
u_result_station.out_segment

# Tangent unit stages 1 to 31, each loaded with the live bit of the slot that enters it. Every later
# use is qualified by live_pipe, and the vote outputs take 0 unless live_pipe[31] is set.
u_tangent_unit.distance_1
u_tangent_unit.radius_term_1
u_tangent_unit.tangent_1
u_tangent_unit.square_low_2
u_tangent_unit.square_high_2
u_tangent_unit.radius_low_2
u_tangent_unit.radius_high_2
u_tangent_unit.height_base_2
u_tangent_unit.distance_square_3
u_tangent_unit.radius_square_3
u_tangent_unit.radicand_4
u_tangent_unit.offset_low_17
u_tangent_unit.offset_high_17
u_tangent_unit.numerator_18
u_tangent_unit.denominator_18
u_tangent_unit.secant_excess_29
u_tangent_unit.lever_code_29
u_tangent_unit.lever_three_29
u_tangent_unit.lever_30
u_tangent_unit.reach_low_30
u_tangent_unit.reach_high_30
u_tangent_unit.lever_three_30
u_tangent_unit.slope_offset_31
u_tangent_unit.radius_offset_31
u_tangent_unit.*_pipe[*]

# Square root (tangent stages 5 to 16) and slope divider (stages 19 to 28), one gate a stage
u_tangent_unit.u_root.*
u_tangent_unit.u_slope.*
