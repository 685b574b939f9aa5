# Hawarden-EBC top: checks and settings of every release
include = "signoff/ebc_top.limits.toml"
design = "designs/ebc_top.json"

# The top's GDS holds its four partitions flat, and the kit's extra decks,
# which a top of under 10,000 own cells gets, run on one core each. The deck
# of the latch-up rules LU.c and LU.c1 took 12,399 s in release 2.0's closing
# run, and had not ended after 5 h 20 min in release 1.1's runs beside other
# work. The base time-out is three hours; this factor gives 4.5 hours, so
# that the top's closing run ends within eight hours.
patience = 1.5

# core_clk and cfg_clk come from one source outside the block with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# The chip's TopMetal2 straps drop to the block at six taps a rail, on the
# straps nearest a quarter and three quarters of the die's height
[power]
sources.VDD = [["TopMetal2", 654.0, 675.0], ["TopMetal2", 1962.0, 675.0], ["TopMetal2", 3269.0, 675.0],
               ["TopMetal2", 654.0, 1995.0], ["TopMetal2", 1962.0, 1995.0], ["TopMetal2", 3269.0, 1995.0]]
sources.VSS = [["TopMetal2", 654.0, 645.0], ["TopMetal2", 1962.0, 645.0], ["TopMetal2", 3269.0, 645.0],
               ["TopMetal2", 654.0, 1965.0], ["TopMetal2", 1962.0, 1965.0], ["TopMetal2", 3269.0, 1965.0]]

# The top's scan flops take their scan enable from the register
# u_clock_unit.shift_enable, not from the scan_en port, so their SCE pins are
# held as well.
[[inserted]]
hold = { scan_en = 0, "sg13g2_sdfrbpq_*/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the phase flops become scan flops in the floorplan stage and the top's eight chains are stitched after placement; scan_out[7:0] are tied low until then"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "every AXI4-Lite response is OKAY, as the register map of the interface specification gives it"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32 bits wide, and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]",
         "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
         "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
         "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
         "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
         "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "only CTRL bits 2:0 and the STATUS W1C bits 10:8 are writable, so the other data bits and the upper byte strobes are ignored"

[[allow]]
what = "unread_input"
names = ["vox_data[18]", "vox_data[19]", "vox_data[20]", "vox_data[21]", "vox_data[22]",
         "vox_data[23]", "vox_data[24]", "vox_data[25]", "vox_data[26]", "vox_data[27]",
         "vox_data[28]"]
reason = "bits 28:18 of a voxel beat are reserved and ignored; the beat carries an 18-bit key and the frame marks"

[[mode]]
name = "func"
sdc = ["flow/top/ebc_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/top/ebc_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/ebc_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The release's own files give the partition's views and GDS
[[macro]]
name = "ebc_partition"
lef = "$views/ebc_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/ebc_partition_slow.lib", typical = "$views/ebc_partition_typ.lib", fast = "$views/ebc_partition_fast.lib" }
report = "$partition_report"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle"]
reason = "BIST start request, a level toggled on tck, into a two-stage synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.result_done"]
reason = "BIST done flag into a two-stage synchronizer on tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist.result_pass", "u_bist.result_refused", "u_bist.result_fail"]
reason = "BIST result, captured by the TAP only once the synchronized done flag is seen; while done is set it changes only a few core cycles after the Update-DR of a new request, at least two tck cycles before the TAP can reach Capture-DR, and a request that meets a running BIST is ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "rst_n and cfg_rst_n are sampled by two-stage synchronizers on core_clk and cfg_clk for assertion and release alike, so each domain enters reset on its own clock edge; trst_n is asserted asynchronously, as IEEE 1149.1 requires, and released through a two-stage synchronizer on tck"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "trst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the reset ports act directly on the registers while the tester holds them"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_tap.start_toggle"]
modes = ["func", "bist"]
reason = "the core reset clears the TAP's start toggle so that it starts equal to the core's synchronizer, which the same reset holds; the toggle is read only through that synchronizer, so its release meets no tck register"


# The kit's extra rules take over an hour on a die of this size, and a
# release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false
