# Sourced by every layout stage after the database is read (FLOW_SETTINGS).

# NOISE CURES
# laypnr's repair buffers nets into and over hardened blocks for crosstalk
# that no Liberty or SDC limit asks for. At the top they were 7,767 buffers
# of release 1.0.1. Slew, capacitance and fanout stay repaired to their
# Liberty and SDC limits.
set_signoff_parts -noise_cures 0

# HOLD REPAIR
# By default laypnr's hold repair also pads ends that already meet the hold
# margin, to keep slack in hand. At the routed top of release 1.0.1 most of
# the 5,785 hold cells of the timing ECO sat on such ends.
set ::hold_repair_args {-hold_missed_only}
