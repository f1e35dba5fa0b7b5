# ============================================================================
# bloemhof_imc.common.toml : modes, macros and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Clock controllers
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_dp_clock.u_enable_latch", "u_cal_clock.u_enable_latch"]
reason = "Each clock controller's root gate takes its pulse enable from a latch that is transparent while the functional clock is low, so the enable changes only while the gate is closed."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The chains are stitched after placement, and the RTL ties scan_out low and leaves scan_in unread."

# ----------------------------------------------------------------------------
# Resets and test pins
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_dp_n", "rst_cal_n", "rst_ring_n"]
to     = ["u_dp_reset.stage", "rst_dp", "u_cal_reset.stage", "rst_cal", "u_ring_reset.stage", "rst_ring"]
reason = "Each domain reset is asserted asynchronously and released through the two stages of its own reset synchronizer."

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_dp_n", "rst_cal_n"]
to     = ["u_dp_clock.*", "u_cal_clock.*"]
reason = "The pulse generators keep the raw reset because they are not scanned. With scan_en low every one of their flops has the reset value at its input, so a release near a clock edge cannot change them."

[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["rst_dp_n", "rst_cal_n", "rst_ring_n"]
reason = "Test patterns must hold every reset port inactive, and the reset sequence is tested in functional mode."

[[crossing]]
scheme = "static"
from   = ["test_dp_pulses", "test_cal_pulses"]
reason = "The capture pulse counts are set before a pattern and held until it ends."

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "Held by case analysis in every mode."

# ----------------------------------------------------------------------------
# Handshakes
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_dp_control.group_req", "u_dp_control.lock_req", "u_cal_control.announce_req",
          "u_ring_client.settings_dp_req", "u_ring_client.settings_cal_req",
          "u_ring_client.access_dp_req", "u_ring_client.access_cal_req",
          "u_cal_control.group_ack", "u_cal_control.lock_ack", "u_dp_control.announce_ack",
          "u_dp_control.settings_dp_ack", "u_cal_control.settings_cal_ack",
          "u_dp_control.access_dp_ack", "u_cal_control.access_cal_ack",
          "u_dp_control.settings_dp_want", "u_cal_control.have_settings"]
reason = "Request and acknowledge levels of the four-phase handshakes, and the two settings requests, each into a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_dp_control.group_data", "u_dp_control.lock_data",
          "u_ring_client.settings_dp_data", "u_ring_client.settings_cal_data",
          "u_ring_client.access_dp_data", "u_ring_client.access_cal_data"]
reason = "Request data is held by the sender from the rising request until the acknowledge, and the receiver takes it once its synchronized request is high."

[[crossing]]
scheme = "qualified"
from   = ["u_cal_control.lock_aborted", "u_cal_control.lock_response",
          "u_dp_control.settings_dp_aborted", "u_cal_control.settings_cal_aborted",
          "u_dp_control.access_dp_aborted", "u_dp_control.access_dp_response",
          "u_cal_control.access_cal_aborted", "u_cal_control.access_cal_response"]
reason = "The aborted flag and the response are set before the acknowledge rises and held until it falls, and the sender reads them once its synchronized acknowledge is high."
