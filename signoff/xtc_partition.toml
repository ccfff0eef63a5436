include = "signoff/xtc_partition.limits.toml"
design = "designs/xtc_partition.json"

[files]
synth = "build/synth/xtc_partition/xtc_partition.v"
def = "build/partition/6_final.def"
gds = "build/partition/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xtc_partition.func.sdc"]
vars = { hold_test_inputs = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_partition.shift.sdc"]

# port budgets, as derived in Partition port budgets
[[timing.port]]
name = "smp_*"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "nbr_in_*"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "nbr_out_*"
output_ns = [0.0, 5.5]
load_ff = 10

[[timing.port]]
name = "cln_*"
output_ns = [0.0, 5.5]
load_ff = 10

[[timing.port]]
name = "rb_*"
output_ns = [0.0, 5.5]
load_ff = 10

[[timing.port]]
name = "cw_*"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 22.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 73.0]
output_pct = [0.0, 73.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 73.0]
driver = "sg13g2_buf_4"

# clocks and resets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout after the floorplan"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets, each into its own domain's synchroniser and the other domain's"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode takes the reset synchronisers out, and the tester holds both resets high while it shifts"

# commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "commit request level from the ring node into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_active.ack"]
reason = "commit acknowledge level from the core domain back to the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_staging.g_pair*.slot_reg", "u_ring_node.u_staging.cancel_reg"]
reason = "staging registers are locked while the request is up, and copied under the synchronised request"
