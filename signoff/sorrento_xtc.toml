include = "signoff/sorrento_xtc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sorrento_xtc/sorrento_xtc.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "xtc_partition"
lef = "build/partition/final/xtc_partition.lef"
gds = "build/partition/6_final.gds"
lib = { slow = "build/partition/final/xtc_partition.slow.lib", typical = "build/partition/final/xtc_partition.typ.lib", fast = "build/partition/final/xtc_partition.fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sorrento_xtc.func.sdc"]
vars = { hold_test_inputs = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/sorrento_xtc.shift.sdc"]

# budgets of scan shift and of the test ports
[[timing.port]]
name = "corr_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "strobe_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "det_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
load_ff = 20

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 20.0]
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
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
reason = "each partition takes the raw resets into synchronisers of its own, which its own configuration checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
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
from = ["u_commit_ctrl.acknowledge"]
reason = "commit acknowledge level from the core domain back to the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_pair*.adapt", "u_ring_node.g_pair*.step"]
reason = "staging steps and adaptation enables are locked while the request is up, and copied under the synchronised request"

# status handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_status_cross.snapshot_request"]
reason = "snapshot request level from the core domain into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cross.copy_acknowledge"]
reason = "copy acknowledge level from the ring domain back to the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_status_cross.snapshot"]
reason = "the snapshot is held while its request is up, and copied under the synchronised request"
