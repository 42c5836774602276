# Polmont-SCD sign-off settings shared by the frozen layout and its ECO

[[mode]]
name = "func"
sdc = ["constraints/scd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after global placement"

# drive and load of every port, as the interface states them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In shift the functional budgets still stand, at the tester's clock.
[[timing.port]]
name = ["ing_data*", "ing_valid", "ing_sync", "ing_credit"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["egr_data*", "egr_valid", "egr_ready"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, against clk in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["apb.cfg_req", "cfg_sync.cfg_ack", "cfg_sync.status_in_reset", "cfg_sync.status_flush_busy", "cfg_sync.status_in_sync", "cfg_sync.status_mode"]
reason = "the configuration request and acknowledge and the core status bits each pass a two-flop synchronizer; the two mode bits change only at a block start, and the APB side takes them only when two samples agree"

[[crossing]]
scheme = "qualified"
from = ["apb.cfg_wdata", "apb.cfg_address", "apb.cfg_write"]
reason = "the APB side holds the request's address, write flag and data from before it raises cfg_req until the acknowledge returns, and the core side samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cfg_sync.cfg_rdata"]
reason = "the core side loads the read data before it raises cfg_ack and holds it until the next request, and the APB side takes it into prdata only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously into its reset synchronizer and leaves it synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously into its reset synchronizer and leaves it synchronously"

# coverage
[[coverage.exclude]]
module = "scd_gf_cubic_roots"
reason = "generated table of 512 entries that random error patterns reach only in part; tb/unit/run_tables.sh checks every entry against a search over the whole field"

[[coverage.exclude]]
module = "scd_gf_power254"
reason = "generated table of 512 entries that random error patterns reach only in part; tb/unit/run_tables.sh checks every entry against repeated multiplication"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "pstrb[1]", "pstrb[2]", "pstrb[3]", "pprot[0]", "pprot[1]", "pprot[2]", "penable", "paddr[0]", "paddr[1]"]
reason = "every register field lies in bits 2 to 0 of byte 0, so pwdata above bit 2 and pstrb above bit 0 carry nothing; addresses are word addresses; pprot is ignored; a transfer starts on psel alone, so that an access whose setup phase fell inside the APB reset is still answered"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch holds the shifted bit for half a cycle wherever a scan chain passes from the pclk tree to the clk tree"
