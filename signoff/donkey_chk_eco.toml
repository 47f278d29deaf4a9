# donkey_chk trial ECO sign-off

# The settings shared with signoff/donkey_chk.toml are a copy. An include
# list is read, but donkey_chk.toml sets [files] to the release's build, and
# an included file's keys cannot be set again.
include = "signoff/donkey_chk_eco.limits.toml"
design = "design.json"
patience = 4

# The logic is the release's, so equivalence is proved against its
# synthesized netlist.
[files]
synth = "build/flow/synth/donkey_chk.v"
odb = "build/eco_trial/6_final.odb"
gds = "build/eco_trial/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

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

# metal-only change on the release database
# The listed layers are held to the release, and the check names each net
# that changed on them. The trial's changed nets are excepted: the spliced
# nets, the new nets on the spare outputs and the tie nets whose loads were
# taken. Each group is named after its spares.
[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "logic", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = [
  # spare_w04_inv_0 and spare_w04_inv_1, an inverter pair in the west channel
  "_28532_", "eco_spare_w04_inv_0_y", "eco_spare_w04_inv_1_y", "spare_w04_lo",
  # spare_e11_inv_0 and spare_e11_inv_1, an inverter pair in the east channel
  "_24072_", "eco_spare_e11_inv_0_y", "eco_spare_e11_inv_1_y", "spare_e11_lo",
  # spare_f01_inv_0 and spare_f01_inv_1, an inverter pair inside the register-block fence
  "_31233_", "eco_spare_f01_inv_0_y", "eco_spare_f01_inv_1_y", "spare_f01_lo",
  # spare_w00_delay, a hold delay cell before u_cfg.sts_lvq_ce[0]
  'lvq_ce_south\[0\]', "eco_spare_w00_delay_y", "spare_w00_lo",
]
reason = "the trial splices spare cells into these nets and routes them again, with every other wire held"

# the trial's own targets
[[goal]]
figure = "nets_rerouted"
max = 15

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
