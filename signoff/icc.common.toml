[[mode]]
name = "func"
sdc = ["constraints/icc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icc_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# both resets enter through two-flop synchronizers in their own domain
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, synchronized by icc_sync before use"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_config.acknowledge", "u_pix_reset_sync.sync_out"]
reason = "request and acknowledge of the four-phase handshake, and the pixel reset state seen by the ring node"

# request fields are held by the ring node while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_op", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "request register, stable while the request is high"

# result fields are held by icc_config while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_config.result", "u_config.result_data"]
reason = "result register, stable while the acknowledge is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain"

# copies chained on one ring
[[extra_bench]]
top = "icc_chain_tb"
files = ["tests/chain_tb.sv"]
plusargs = ["+test=r1_hop_count"]
