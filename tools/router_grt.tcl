# ============================================================================
# router_grt.tcl : the router's own settings for global routing
# ============================================================================

# The router's repair also buffers every net that runs into or over a
# hardened block against crosstalk, which no limit of the design asks for.
# At the top that was 23,063 nets and about 26,000 buffers, so it is off.
set_signoff_parts -noise_cures 0
