# =============================================================================
# eco_hold.tcl
# ECO hold repair by laypnr
# =============================================================================

# Only the ends under the margin are padded. By default the repair also pads
# ends that already meet it, which on the frozen database added over 1,300
# buffers on scan shift paths that needed none.
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -hold_missed_only
