# Layout only, applied once the clock tree is built (flow/common/post_cts.tcl); sign-off keeps the kit's
# limits. At the kit's slew limit the repair left an o21ai_1 driving 87 fF with a 1.3 ns edge on the
# partition's worst setup path (119 fF and 1.8 ns in release 2.0), because it mends a weak driver only
# where slack is negative. A tighter limit on the data paths makes it size or buffer such drivers off the
# critical path too. The clock paths keep the kit's limit: on them the tighter one sized the tree up for
# 0.38 mW more.
set_max_transition -data_path 0.75 [get_clocks vec_clk]

# The output ports drive the top's wires to the next register, modelled as a load in the boundary
# constraints, and the data-path limit above does not reach them: a port buffer of the smallest size
# was left driving 0.33 pF with a 2.1 ns edge.
set_max_transition 0.75 [all_outputs]
