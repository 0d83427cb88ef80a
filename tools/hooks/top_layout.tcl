# ==============================================================================
# top_layout.tcl  Tree limits and no crosstalk buffers at the top
# ==============================================================================

# Without a skew limit the tree builder spends skew on setup, and the top's
# bbclk registers must arrive with the lanes' own
append ::env(CTS_ARGS) " -max_skew $::env(CTS_SKEW_LIMIT) -max_slew $::env(CTS_SLEW_TARGET)"

# The repairs buffer wires into and over hardened blocks against switching
# neighbours, which no limit asks for. At the top's first global route that
# added 10,602 buffers and overflowed. The setting is kept in the database,
# so every later step follows it.
set_signoff_parts -noise_cures 0
