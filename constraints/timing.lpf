# ===========================================================================
# timing.lpf
# Clock constraints by domain
# ===========================================================================

# ---------------------------------------------------------------------------
# Board clocks
# ---------------------------------------------------------------------------
# PLL outputs inherit their frequency from these inputs.
FREQUENCY PORT "ref_clk_in"   40.000 MHz;
FREQUENCY PORT "local_osc_in" 25.000 MHz;

# ---------------------------------------------------------------------------
# Link clock
# ---------------------------------------------------------------------------
# The select output carries no derived constraint, so it gets its own.
FREQUENCY NET "clk_link" 160.000 MHz;

# ---------------------------------------------------------------------------
# RGMII receive
# ---------------------------------------------------------------------------
FREQUENCY PORT "rgmii_rxc" 125.000 MHz;
