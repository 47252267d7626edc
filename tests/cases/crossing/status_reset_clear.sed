# ---------------------------------------------------------------------------
# status_reset_clear.sed
# Core reset clears the held status word and acknowledge
# ---------------------------------------------------------------------------

# The clear comes without a handshake, so the ring can capture the word
# while it changes
s/^        ack_reg     <= req_core;$/        ack_reg     <= rst_n \&\& req_core;/
s/^        if (core_capture) begin$/        if (core_capture || !rst_n) begin/
s/^            status_held <= status_core;$/            status_held <= rst_n ? status_core : {STATUS_WIDTH{1'b0}};/
