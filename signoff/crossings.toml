# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "In scan shift test_mode selects the reset ports past their synchronizers, and the tester holds them steady while the chains shift."

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "Both resets are asynchronous at the port and enter only their own 2-flop reset synchronizer, which is applied synchronously in its domain."

# Handshake toggles and the core reset flag
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_*_sender.request*", "u_counters.u_*_receiver.acknowledge*", "u_counters.core_in_reset*"]
reason = "The request and acknowledge toggles of the snapshot and control handshakes, and the core-in-reset flag, each enter a 2-flop synchronizer in the other domain."

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_data*", "u_ahb.snapshot_select*", "u_ahb.control_mode*", "u_ahb.control_command*"]
reason = "The snapshot select and word, the mode bits and the command bits change only on the edge that flips their toggle, and stay stable while it is in flight except when the control toggle is cleared for a core reset that drops the word. The other domain takes them only in the arrival cycle that its synchronized toggle gives."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched after placement, and the RTL carries the scan ports with the outputs tied low."
