# Limmat-DCS sign-off, the parts that both speed grades share

# Modes
# Each level names its speed grade, which the constraints read.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "$grade" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { SPEED_GRADE = "$grade" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { SPEED_GRADE = "$grade" }

# SRAM macros
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through the two flops of u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n also reaches the synchronous resets through the scan_mode bypass mux, which passes it only in scan test"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode hands rst_n to every synchronous reset, and the tester holds it steady around each capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q", "u_regs.ack_q", "u_regs.busy_q", "u_tap.mbist_mode_reg", "u_tap.mbist_start_reg", "u_mbist.done_flag"]
reason = "request, acknowledge and busy levels between hclk and clk, and the MBIST mode, start and done levels between tck and clk, each through a dcs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr_q", "u_ahb.write_q", "u_ahb.wdata_q"]
reason = "register address, write flag and write data, loaded only while no request is raised and no hold-off runs, and held until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q", "u_regs.err_q"]
reason = "read data and error flag, held by the core while its acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_flags"]
reason = "per-macro fail flags, captured by the TAP only behind the synchronised done and fixed while it is high, since only a start changes them and a start follows the update that cleared done by at least four tck cycles"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches (DLLx1) where a chain passes between clk and hclk"

[[allow]]
what = "constant_output"
names = [
  "egr_data[154]", "egr_data[155]", "egr_data[156]", "egr_data[157]", "egr_data[158]", "egr_data[159]", "egr_data[160]", "egr_data[161]",
  "egr_data[162]", "egr_data[163]", "egr_data[164]", "egr_data[165]", "egr_data[166]", "egr_data[167]", "egr_data[168]", "egr_data[169]",
  "egr_data[170]", "egr_data[171]", "egr_data[172]", "egr_data[173]", "egr_data[174]", "egr_data[175]", "egr_data[176]", "egr_data[177]",
  "egr_data[178]", "egr_data[179]", "egr_data[180]", "egr_data[181]", "egr_data[182]", "egr_data[183]", "egr_data[184]", "egr_data[185]",
  "egr_data[186]", "egr_data[187]", "egr_data[188]", "egr_data[189]", "egr_data[190]", "egr_data[191]", "egr_data[192]", "egr_data[193]",
  "egr_data[194]", "egr_data[195]", "egr_data[196]", "egr_data[197]", "egr_data[198]", "egr_data[199]", "egr_data[200]", "egr_data[201]",
  "egr_data[202]", "egr_data[203]", "egr_data[204]", "egr_data[205]", "egr_data[206]", "egr_data[207]", "egr_data[208]", "egr_data[209]",
  "egr_data[210]", "egr_data[211]", "egr_data[212]", "egr_data[213]", "egr_data[214]", "egr_data[215]", "egr_data[216]", "egr_data[217]",
  "egr_data[218]", "egr_data[219]", "egr_data[220]", "egr_data[221]", "egr_data[222]", "egr_data[223]", "egr_data[224]", "egr_data[225]",
  "egr_data[226]", "egr_data[227]", "egr_data[228]", "egr_data[229]", "egr_data[230]", "egr_data[231]", "egr_data[232]", "egr_data[233]",
  "egr_data[234]", "egr_data[235]", "egr_data[236]", "egr_data[237]", "egr_data[238]", "egr_data[239]", "egr_data[240]", "egr_data[241]",
  "egr_data[242]", "egr_data[243]", "egr_data[244]", "egr_data[245]", "egr_data[246]", "egr_data[247]", "egr_data[248]", "egr_data[249]",
  "egr_data[250]", "egr_data[251]", "egr_data[252]", "egr_data[253]", "egr_data[254]", "egr_data[255]",
]
reason = "reserved bits of the egress beat, driven low in both beat formats"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ, and the slave answers both alike"

[power]
workload = "test=workload"

# Results at 256 destination slots: rtl/ synthesized, and the layout of the level's outline
# Each level names its outline, layout, hand-off and committed views in [vars].
[files]
synth = "$synthesis/limmat_dcs.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Hand-off views
# The committed views must equal those that make handoff builds from this layout. The
# constraints are written for each grade.
[[rebuilt]]
committed = "$views/limmat_dcs.lef"
built = "$handoff/limmat_dcs.lef"

[[rebuilt]]
committed = "$views/limmat_dcs_slow.lib"
built = "$handoff/limmat_dcs_slow.lib"

[[rebuilt]]
committed = "$views/limmat_dcs_fast.lib"
built = "$handoff/limmat_dcs_fast.lib"

[[rebuilt]]
committed = "$views/sdc/$grade/*.sdc"
built = "$handoff/sdc/$grade/*.sdc"

[[rebuilt]]
committed = "$views/limmat_dcs.chains"
built = "$handoff/limmat_dcs.chains"

[[rebuilt]]
committed = "$views/stil/$grade/*.stil"
built = "$handoff/stil/$grade/*.stil"

# The project's own checks, each against a planted fault
[[fault]]
name = "scan_chain_cut"
build = "sed -i -f tests/cases/scan_broken_chain.sed $layout/6_final.v"
command = "make --no-print-directory check-scan OUTLINE=$outline"
says = "check-scan: FAIL"
needs = ["$layout/6_final.v"]

[[fault]]
name = "mbist_stuck_cell"
build = "cp tests/cases/fakeram7_256x32_stuck.v models/fakeram7_256x32.v"
command = "make --no-print-directory check-mbist OUTLINE=$outline"
says = "check-mbist: FAIL"
needs = ["$layout/6_final.v"]

[[fault]]
name = "stil_mbist_stuck_cell"
build = "cp tests/cases/fakeram7_256x32_stuck.v models/fakeram7_256x32.v"
command = "make --no-print-directory check-stil-mbist OUTLINE=$outline"
says = "check-stil-mbist: FAIL"
needs = [
  "$layout/6_final.v",
  "$work/scan_chains.txt",
]

[[fault]]
name = "ramseq_read_stuck"
build = "cp tests/cases/fakeram7_256x32_read_stuck.v models/fakeram7_256x32.v"
command = "make --no-print-directory check-ramseq OUTLINE=$outline"
says = "check-ramseq: FAIL"
needs = ["$layout/6_final.v"]

[[fault]]
name = "eco_missing_instance"
build = "cp tests/cases/eco_missing_instance.eco eco/limmat_dcs.eco"
command = "make --no-print-directory eco OUTLINE=$outline"
says = "no instance"
needs = [
  "$layout/5_2_route.odb",
  "$layout/6_final.odb",
  "$layout/6_final.def",
  "$layout/6_final.v",
  "$layout/6_final.spef",
  "$layout/6_final.gds",
]
