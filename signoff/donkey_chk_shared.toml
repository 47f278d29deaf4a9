# donkey_chk sign-off settings shared by the block and the 1.05 GHz grade

[files]
synth = "build/flow/synth/donkey_chk.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after the floorplan"

# scan ports carry no data with scan_en low; the functional SDC still budgets them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# unused AHB-Lite inputs
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "the register block takes single transfers only, so the burst, protection and lock signals of AHB-Lite are not used"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "with single transfers only, htrans[1] alone tells NONSEQ from IDLE, and BUSY occurs only inside a burst"

[[allow]]
what = "unread_input"
names = ["hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
         "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]"]
reason = "no writable register has a field in bits 30 to 17, so a write ignores them"

# resets into clk
# test_mode takes each reset around its synchronizer for scan capture, so
# these entries hold in functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q"]
modes = ["func"]
reason = "rst_n is asserted and released without regard to clk and enters the two-stage reset synchronizer in the south band"

[[crossing]]
scheme = "reset"
from = ["u_hresetn_station.q"]
to = ["u_hrst_sync.stage1_q"]
modes = ["func"]
reason = "hresetn is registered on hclk and then enters a two-stage reset synchronizer on clk, whose copy clears the log unit"

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_cfg.cfg_ack"]
reason = "four-phase request and acknowledge of the configuration transfer, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_lvq_en", "u_regs.cfg_boq_en", "u_regs.cfg_scb_en", "u_regs.cfg_lvq_limit", "u_regs.cfg_boq_limit",
        "u_regs.cfg_scb_limit", "u_regs.cfg_inj_arm", "u_regs.cfg_inj_queue", "u_regs.cfg_inj_bit_a", "u_regs.cfg_inj_bit_b",
        "u_regs.cfg_inj_double"]
reason = "the hclk side holds the configuration while cfg_req is high, and the clk side copies it on the rise of the synchronized request"

# status snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.sts_req", "u_cfg.sts_ack"]
reason = "four-phase request and acknowledge of the status snapshot, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.sts_lvq_count", "u_cfg.sts_boq_count", "u_cfg.sts_scb_count", "u_cfg.sts_lvq_ce", "u_cfg.sts_boq_ce",
        "u_cfg.sts_scb_ce", "u_cfg.sts_fault", "u_cfg.sts_fault_kinds", "u_cfg.sts_l2_held", "u_cfg.sts_link_ready",
        "u_cfg.sts_configured", "u_cfg.sts_inj_pending"]
reason = "the clk side holds the snapshot while sts_ack is high, and the status clock gate on hclk opens only on the synchronized acknowledgement"

# error log
[[crossing]]
scheme = "synchroniser"
from = ["u_log.log_req", "u_regs.log_ack"]
reason = "request and acknowledge of an error record, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_log.log_kind", "u_log.log_lane", "u_log.log_seq", "u_log.log_last_seq", "u_log.log_a_addr", "u_log.log_a_data",
        "u_log.log_a_aux", "u_log.log_b_addr", "u_log.log_b_data", "u_log.log_b_aux"]
reason = "the log unit holds its record while log_req is high, and the log clock gate on hclk opens only on the synchronized request"
