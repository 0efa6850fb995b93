# Settings of every layout of the block

# macros with own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after the floorplan"

# APB handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_apb.ack_q"]
reason = "four-phase request and acknowledge levels of the APB bridge"

# APB data held while its level is up
[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write_q", "u_apb.hold_address_q", "u_apb.hold_write_data_q", "u_apb.err_q", "u_apb.rdata_q"]
reason = "address, data and direction are held stable while the request or acknowledge level that qualifies them is high"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode the raw resets replace the synchronizer outputs so that capture patterns can assert them; they are held inactive while shifting"

# reserved walker response bits
[[allow]]
what = "unread_input"
names = ["ptw_rsp_data"]
reason = "bits 39 to 0 of the walk response are reserved and ignored, as the interface specifies"
