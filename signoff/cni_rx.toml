include = ["signoff/cni_rx.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The layout checks read the final database. Crossings and early checks can
# be pointed at an earlier stage with -D stage=3_3_place_gp.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/cni_rx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cni_rx/base/$stage.odb"
gds = "build/flow/results/asap7/cni_rx/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and scan_mode low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_front_end.write_gray", "g_lane[*].u_front_end.write_count"]
to = ["g_lane[*].u_front_end.g_pointer_sync[*].u_sync.first"]
reason = "lane write pointer in Gray code; synthesis merges its top bit with the binary count's top bit"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_front_end.lane_reset", "g_lane[*].u_front_end.flush_ack"]
reason = "lane reset and flush acknowledge are levels, held until the core side answers"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_front_end.flush_request"]
reason = "flush request is a level, held until the lane acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "request of the four-phase asynchronous register port"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_front_end.g_entry[*].entry"]
reason = "elastic entries are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the requester from before reg_req rises until reg_ack, and sampled once the synchronized request is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous assertion at the reset synchronizer cells, release through both cells"
