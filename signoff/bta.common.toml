# the parts of sign-off's configuration that every level shares: macros, the scan ports that the layout
# adds, and the reasons for unread inputs and clock-domain crossings

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.port]]
name = ["bist_addr*", "bist_din*", "bist_bm*"]
modes = ["shift"]
input_pct = [0, 50]

# the loss counter clear with clk_core stopped or held across each reset, which the locked testbench does not reach
[[extra_bench]]
top = "bta_clear_tb"
files = ["tb/bta_tb_if.sv", "tests/bta_clear_tb.sv"]
plusargs = ["+test=clear_stale", "+test=clear_first_access", "+test=clear_meet"]

# each reset alone: a commit in a core reset, the status copy across a core reset, presetn alone with clk_core
# running and stopped
[[extra_bench]]
top = "bta_reset_tb"
files = ["tb/bta_tb_if.sv", "tests/bta_reset_tb.sv"]
plusargs = ["+test=reset_commit", "+test=reset_status", "+test=reset_apb"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, so the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register field uses write-data bits 31 to 26, so the APB input register leaves them out"

# configuration and status crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.status_acknowledge", "u_config_sync.acknowledge", "u_config_sync.resend", "u_config_sync.status_request"]
reason = "request, acknowledge and resend levels of the four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.clear_request", "u_config_sync.clear_acknowledge"]
reason = "request and acknowledge levels of the loss counter clear, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.clear_select"]
to = ["u_config_sync.dropped", "u_config_sync.queue_full_cycles"]
reason = "the counter select is held from the accepted write until the handshake is at rest again, and the core applies it only in the cycle after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.holding"]
to = ["u_config_sync.staged"]
reason = "the holding register is stable from the request until the acknowledge, since a commit waits while the request or the acknowledge seen through a synchronizer that presetn does not reset is high, and the core loads it only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot"]
to = ["u_apb.status_copy"]
reason = "the core loads the snapshot only with the handshake at rest and not before the sixteenth clk_core edge after its reset, and keeps it through that reset, so it is stable from the status request until the APB side copies it, also from a request that a reset cut short; the APB side copies it only once the synchronized request is high"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous core reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous APB reset, released through its synchronizer"

# scan shift
[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn", "slot_strobe", "beam_valid", "beam_data", "bist_en", "bist_bank", "bist_wen", "bist_ren", "psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers and the functional inputs carry no data, so the shift constraints bound them without a clock relation; bist_men reaches only the macro pins and crosses into no register"
