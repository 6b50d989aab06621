[decks]
extra_rules = false            # the kit's extra rules run one deck to a core and took over an hour here; run them at release

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the eight chains are added after the floorplan; the RTL leaves scan_in unread and ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_req", "u_cdc.cfg_ack", "u_cdc.cfg_fetch", "u_cdc.status_req", "u_cdc.status_ack", "u_cdc.status_fetch"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_bus"]
to = ["u_cdc.cfg_hold"]
reason = "the committed configuration is held by the control side and copied when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_bus"]
to = ["u_reg_port.factor_cycles", "u_reg_port.sat_count", "u_reg_port.slot_count", "u_reg_port.slot_cycles", "u_reg_port.status_sticky"]
reason = "the status snapshot is held by the core side and taken when the synchronized request arrives"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
to = ["u_core_reset_sync.u_sync.sync_meta", "u_ctl_reset_sync.u_sync.sync_meta"]
modes = ["func"]
reason = "each reset pin is sampled by a two-flop synchronizer on its own clock, which asserts and releases the domain's reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the pins drive the clears directly; the pins are static while scan shifts"

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are addressed by word, so reg_addr[1:0] are ignored, and no writable field is wider than 16 bits, so reg_wdata[31:16] are not used (interface note, register port)"
