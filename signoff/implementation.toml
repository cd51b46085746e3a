# Settings that both revisions share. Each revision's configuration includes
# this file after its locked limits.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

# PORT WORDS
[[allow]]
what = "constant_output"
names = ["select_data[27]", "select_data[28]", "select_data[29]", "select_data[30]", "select_data[31]"]
reason = "the selection word's bits 31 to 27 are specified as zero"

[[allow]]
what = "unread_input"
names = ["doorbell_data[28]", "doorbell_data[29]", "doorbell_data[30]", "doorbell_data[31]",
         "return_data[28]", "return_data[29]", "return_data[30]", "return_data[31]"]
reason = "the doorbell and return words' bits 31 to 28 are specified as unused"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through its own reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the same reset synchronisers in shift mode, where their first stages also take scan data"

[[crossing]]
scheme = "synchroniser"
from = ["clearing_reg", "ring_acknowledge_reg", "ring_request_reg"]
reason = "ring write request into clk, its acknowledge and the core's clearing level into ring_clk, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["ring_request_quantum[*]_reg", "ring_request_level[*]_reg", "ring_request_index[*]_reg"]
to = ["ring_write_quantum[*]_reg", "ring_write_level[*]_reg", "ring_write_index[*]_reg"]
reason = "held ring write data, copied into clk only in the cycle after the synchronised request is seen and stable until it is acknowledged"
