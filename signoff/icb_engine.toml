include = ["signoff/icb_engine.limits.toml", "signoff/icb_engine.power.toml"]
design = "design.json"
patience = 4

# Flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/icb_engine/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/icb_engine/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/icb_engine/$variant/6_final.gds"

# Supply feed points of the assumed chip grid, written by the flow
[[rebuilt]]
committed = "signoff/icb_engine.power.toml"
built = "build/flow/power_sources/$variant.toml"

# Hand-off abstract and timing models, written by make views
[[rebuilt]]
committed = "views/icb_engine.lef"
built = "build/views/$variant/icb_engine.lef"

[[rebuilt]]
committed = "views/icb_engine_slow_1p08V_125C.lib"
built = "build/views/$variant/icb_engine_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/icb_engine_typ_1p20V_25C.lib"
built = "build/views/$variant/icb_engine_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/icb_engine_fast_1p32V_m40C.lib"
built = "build/views/$variant/icb_engine_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Bus bits that no register uses
[[allow]]
what = "constant_output"
names = ["hrdata[12]", "hrdata[13]", "hrdata[14]", "hrdata[15]"]
reason = "no register has a field in bits 15 to 12, and the ID value has zeros there, so these read bits are always 0 (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable field lies above bit 11, and the slave takes NONSEQ and SEQ transfers alike and treats BUSY as IDLE, so only htrans[1] is read"

# Workload power of release 1.2: 15% below release 1.1's 68.2 mW (run release-3)
[[goal]]
figure = "power_mw"
max = 58.0

[[goal]]
figure = "clock_share_pct"
value = "100 * clock_power_mw / power_mw"

# Functional and shift modes
[[mode]]
name = "func"
sdc = ["flow/icb_engine.sdc"]
vars = { SCAN_EN = "0", TEST_MODE = "0" }

[[mode]]
name = "shift"
sdc = ["flow/icb_engine.sdc"]
vars = { SCAN_EN = "1", TEST_MODE = "1" }

# The kit's main DRC rules. The additional rules, which a release leaves out
# above 10,000 cells, stay out: two of their decks run flat on one thread and
# had not ended after 2 h 15 min on this die (runs/signoff.rst, signoff-1)
[decks]
extra_rules = false

# Electrical limits set in the SDC
[timing]
max_slew_ns = 1.0
max_fanout = 8

# Enable and status handshake
[[crossing]]
scheme = "synchroniser"
from = ["regs.enable$*"]
to = ["regs.enable_sync.meta*"]
reason = "CTRL.ENABLE is a level, taken into core_clk by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["regs.core_request*"]
to = ["regs.request_sync.meta*"]
reason = "the status request toggles once per transfer and is synchronized into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["regs.acknowledge$*"]
to = ["regs.acknowledge_sync.meta*"]
reason = "the acknowledge toggle returns to core_clk through a two-stage synchronizer"

# Held data
[[crossing]]
scheme = "qualified"
from = ["regs.held_*"]
gated_by = ["regs.request_sync.out*"]
reason = "busy and the record count change only at a status load, when the acknowledge has returned and no transfer is pending, and stay held from the request toggle until the acknowledge returns; hclk captures them only when the synchronized request differs from the acknowledge; the core side of the handshake is reset only with the hclk side, by hresetn, so a core reset leaves a pending transfer untouched; the load takes the count from the second of two samples of the core's count at successive core_clk edges, and only while both agree, because the core reset clears the count between edges"

[[crossing]]
scheme = "qualified"
from = ["regs.cfg_*"]
gated_by = ["regs.enable_sync.out*"]
reason = "configuration is written only while the engine is disabled and idle, and the loader copies it only at a staging edge that needs the synchronized enable"

# Core reset
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer so that the tester drives every core register's reset, and the tester releases it with the clocks stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer"

# hresetn into the core side of the status handshake
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift"]
reason = "test mode bypasses the status reset synchronizer so that the tester drives the reset of the core side of the status handshake, and the tester releases it with the clocks stopped"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["regs.status_reset.meta", "regs.status_reset.held"]
modes = ["func"]
reason = "asserted asynchronously, together with the hclk side of the status handshake, and released into core_clk through the two-stage reset synchronizer regs.status_reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the hclk registers take hresetn without a synchronizer, because its source releases it on an hclk edge and the SDC times it as an AHB input (review row R3); only its bound into core_clk makes it an asynchronous input"

# Scan stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces and stitches the scan flops after synthesis, and the RTL drives scan_out low until then"
