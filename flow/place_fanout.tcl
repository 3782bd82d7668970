# Fanout bound for the placement's design repair (resize step), from PLACE_MAX_FANOUT
# The bound lives only in this step's session: the step writes no constraints, and sign-off
# reads the project's own constraints, which set no fanout limit.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
puts "place_fanout: max fanout $::env(PLACE_MAX_FANOUT) for the design repair"
