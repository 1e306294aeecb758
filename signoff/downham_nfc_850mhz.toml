# ============================================================================
# downham_nfc_850mhz.toml : modes and pointer crossings of 850 MHz releases
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "full_rate"
sdc  = ["constraints/full_rate.sdc"]

[[mode]]
name = "compat_rate"
sdc  = ["constraints/compat_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossing FIFO pointers
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_desc_fifo.write_gray_q", "u_desc_fifo.write_binary_q", "u_desc_fifo.read_gray_q",
          "u_desc_fifo.write_request_q", "u_desc_fifo.write_acknowledge_q",
          "u_desc_fifo.read_request_q", "u_desc_fifo.read_acknowledge_q",
          "u_result_fifo.write_gray_q", "u_result_fifo.write_binary_q", "u_result_fifo.read_gray_q",
          "u_result_fifo.write_request_q", "u_result_fifo.write_acknowledge_q",
          "u_result_fifo.read_request_q", "u_result_fifo.read_acknowledge_q"]
reason = "Gray pointers and the unit reset request and acknowledge of the two crossings; the top bit of a binary pointer is the Gray pointer's top bit, which synthesis merges"
