# unpacked arrays as registers of their own
# An unpacked array that is written in a clocked process reads in as a memory. Synthesis would
# otherwise merge its words into one wide word (decision_i[2][2] became decision_i[0][14]), and
# the netlist's registers then had no partner in the RTL. Mapped here, before any optimisation,
# each element keeps its own name, as it has in the RTL.
yosys proc -norom
yosys memory_collect
yosys memory_map
yosys opt_clean

# flip-flops mapped before synthesis
# Synthesis otherwise treats flip-flops as if they started from reset. It dropped those with a
# constant next state (error_gen.radius_sum[1]) and recoded window.win_lane one-hot, so the
# netlist's registers differed from the RTL's from a random start state.
yosys techmap t:\$dff t:\$adff
yosys dfflibmap {*}$::lib_args {*}$::lib_dont_use_args
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1
