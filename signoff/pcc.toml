include = "signoff/pcc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pcc/1_synth.v"
odb = "build/pcc/6_final.odb"
gds = "build/pcc/6_final.gds"

# The kit's extra (maximal) rule deck is left out, as the signoff command's release leaves it out for designs
# of over 10,000 cells; the main deck's rules all run. In run r07 two parts of the extra deck were still
# running single-threaded after 85 minutes. Each signoff run prints a note that the extra rules were not run.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# functional mode, and scan shift with both clocks at 25 MHz
[[mode]]
name = "func"
sdc = ["constraints/pcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_shift.sdc"]

[power]
workload = "test=workload"

# Scan flip-flops and chains are added in the flow; functional mode holds the scan enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches eight chains after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Register port handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["link_req", "link_ack", "link_busy", "core_active"]
reason = "four-phase request and acknowledge levels, the core's busy level and its out-of-reset level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["link_addr", "link_we", "link_wdata"]
reason = "address, direction and write data are held in cfg_clk registers from before the request rises until the synchronized acknowledge returns, and the core samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["link_rdata"]
reason = "read data are held in clk registers from before the acknowledge rises until the request falls, and cfg_clk samples them only after its synchronized acknowledge"

# Asynchronous resets, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its domain's reset synchronizer, which asserts and releases the domain reset on the clock"

# Views for the chip, which make views rebuilds from the final database
[[rebuilt]]
committed = "views/pcc.lef"
built = "build/views/pcc.lef"

[[rebuilt]]
committed = "views/pcc_*.lib"
built = "build/views/pcc_*.lib"
