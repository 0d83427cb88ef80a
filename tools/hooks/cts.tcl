# ==============================================================================
# cts.tcl  Skew and slew limits of the tree builder
# ==============================================================================

# Without a skew limit the tree builder spends skew on setup, which the lane's
# one insertion target for its three lclk trees can't allow
append ::env(CTS_ARGS) " -max_skew $::env(CTS_SKEW_LIMIT) -max_slew $::env(CTS_SLEW_TARGET)"
utl::info FLW 981 "cts: tree built with $::env(CTS_ARGS)"
