# PORT SKEW
# Sign-off holds a port register to 5% of the period from the mean arrival, 44.4 ps at 888.9 ps, so
# the ECO moves those over 38 ps.
set ::env(ECO_MAX_PORT_SKEW_PS) 38
set ::env(ECO_PORT_LOGIC) 1

# SETUP AND HOLD REPAIR
# The margins stay those of A0's top ECO. Only sizing, Vt swaps, buffering and moves are allowed, so
# setup repair clones no gate, swaps no pins and removes no buffer.
set ::env(ECO_SETUP_MARGIN) 10
set ::env(ECO_HOLD_MARGIN) 20
set ::env(ECO_SETUP_OPTIONS) "-skip_gate_cloning -skip_pin_swap -skip_buffer_removal"
# At most 4% of A0's instances may be added or moved over every round, so hold repair adds at most 2%.
set ::env(ECO_HOLD_BUFFER_PERCENT) 2
