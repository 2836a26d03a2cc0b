# Spares and spare tie nets that release 1.2's metal-only ECO took. A line is 'spare NAME reason' or
# 'tied INSTANCE/PIN reason'.
tied load_slew6377/A the QMIN term of the refusal (eco__018_ of eco_110) is replaced by the tie low of spare cluster 5, so no QMIN write is refused
