# ---------------------------------------------------------------------------
# no_request_sync.sed
# Handshake capture without the request synchronizer
# ---------------------------------------------------------------------------

# The core captures at the first clk edge after the request toggles
s/wire core_capture = (req_core != ack_reg);/wire core_capture = (request != ack_reg);/
s/ack_reg     <= req_core;/ack_reg     <= request;/
