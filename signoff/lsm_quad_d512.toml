# Derivative D512 of the partition: revision 02 with 512-word buffers on the 512x64 SRAM, at 137.5 MHz
include = "signoff/lsm_quad_d512.limits.toml"
design = "designs/lsm_quad_d512.json"

# The kit's own Liberty of the SRAM, whose A_DOUT load limit is 0.064 pF where the platform's copy gives 6.4e-14
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# The kit's model under a new name, wrapped by one that can fail on request, for the BIST runs of the bench
model = ["build/d512/tb/lsm_sram_model.sv", "build/sram_model/RM_IHPSG13_1P_512x64_c2_bm_bist_kit.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[files]
synth = "build/lsm_quad_d512/1_synth.v"
def = "build/lsm_quad_d512/6_final.def"
gds = "build/lsm_quad_d512/6_final.gds"

# The top feeds each TopMetal1 supply strap of the partition from a TopMetal2 trunk above it, through
# TopVia2 along its length, so the sources stand on every strap at five heights
[power]
# Power and drop at the specified condition: full capture with random payload while readout streams,
# here the drain of link 3, the partition's last, while links 0 to 2 have re-armed and capture
from_ns = "quad_power_from_ns"
to_ns = "quad_power_to_ns"
sources.VDD = [
    ["TopMetal1", 19.8, 63.9], ["TopMetal1", 19.8, 191.6], ["TopMetal1", 19.8, 319.4], ["TopMetal1", 19.8, 447.2], ["TopMetal1", 19.8, 574.9],
    ["TopMetal1", 79.8, 63.9], ["TopMetal1", 79.8, 191.6], ["TopMetal1", 79.8, 319.4], ["TopMetal1", 79.8, 447.2], ["TopMetal1", 79.8, 574.9],
    ["TopMetal1", 139.8, 63.9], ["TopMetal1", 139.8, 191.6], ["TopMetal1", 139.8, 319.4], ["TopMetal1", 139.8, 447.2], ["TopMetal1", 139.8, 574.9],
    ["TopMetal1", 199.8, 63.9], ["TopMetal1", 199.8, 191.6], ["TopMetal1", 199.8, 319.4], ["TopMetal1", 199.8, 447.2], ["TopMetal1", 199.8, 574.9],
    ["TopMetal1", 259.8, 63.9], ["TopMetal1", 259.8, 191.6], ["TopMetal1", 259.8, 319.4], ["TopMetal1", 259.8, 447.2], ["TopMetal1", 259.8, 574.9],
    ["TopMetal1", 319.8, 63.9], ["TopMetal1", 319.8, 191.6], ["TopMetal1", 319.8, 319.4], ["TopMetal1", 319.8, 447.2], ["TopMetal1", 319.8, 574.9],
    ["TopMetal1", 379.8, 63.9], ["TopMetal1", 379.8, 191.6], ["TopMetal1", 379.8, 319.4], ["TopMetal1", 379.8, 447.2], ["TopMetal1", 379.8, 574.9],
    ["TopMetal1", 439.8, 63.9], ["TopMetal1", 439.8, 191.6], ["TopMetal1", 439.8, 319.4], ["TopMetal1", 439.8, 447.2], ["TopMetal1", 439.8, 574.9],
    ["TopMetal1", 499.8, 63.9], ["TopMetal1", 499.8, 191.6], ["TopMetal1", 499.8, 319.4], ["TopMetal1", 499.8, 447.2], ["TopMetal1", 499.8, 574.9],
    ["TopMetal1", 559.8, 63.9], ["TopMetal1", 559.8, 191.6], ["TopMetal1", 559.8, 319.4], ["TopMetal1", 559.8, 447.2], ["TopMetal1", 559.8, 574.9],
    ["TopMetal1", 619.8, 63.9], ["TopMetal1", 619.8, 191.6], ["TopMetal1", 619.8, 319.4], ["TopMetal1", 619.8, 447.2], ["TopMetal1", 619.8, 574.9],
    ["TopMetal1", 679.8, 63.9], ["TopMetal1", 679.8, 191.6], ["TopMetal1", 679.8, 319.4], ["TopMetal1", 679.8, 447.2], ["TopMetal1", 679.8, 574.9],
    ["TopMetal1", 739.8, 63.9], ["TopMetal1", 739.8, 191.6], ["TopMetal1", 739.8, 319.4], ["TopMetal1", 739.8, 447.2], ["TopMetal1", 739.8, 574.9],
    ["TopMetal1", 799.8, 63.9], ["TopMetal1", 799.8, 191.6], ["TopMetal1", 799.8, 319.4], ["TopMetal1", 799.8, 447.2], ["TopMetal1", 799.8, 574.9],
    ["TopMetal1", 859.8, 63.9], ["TopMetal1", 859.8, 191.6], ["TopMetal1", 859.8, 319.4], ["TopMetal1", 859.8, 447.2], ["TopMetal1", 859.8, 574.9],
    ["TopMetal1", 919.8, 63.9], ["TopMetal1", 919.8, 191.6], ["TopMetal1", 919.8, 319.4], ["TopMetal1", 919.8, 447.2], ["TopMetal1", 919.8, 574.9],
    ["TopMetal1", 979.8, 63.9], ["TopMetal1", 979.8, 191.6], ["TopMetal1", 979.8, 319.4], ["TopMetal1", 979.8, 447.2], ["TopMetal1", 979.8, 574.9],
    ["TopMetal1", 1039.8, 63.9], ["TopMetal1", 1039.8, 191.6], ["TopMetal1", 1039.8, 319.4], ["TopMetal1", 1039.8, 447.2], ["TopMetal1", 1039.8, 574.9],
    ["TopMetal1", 1099.8, 63.9], ["TopMetal1", 1099.8, 191.6], ["TopMetal1", 1099.8, 319.4], ["TopMetal1", 1099.8, 447.2], ["TopMetal1", 1099.8, 574.9],
    ["TopMetal1", 1159.8, 63.9], ["TopMetal1", 1159.8, 191.6], ["TopMetal1", 1159.8, 319.4], ["TopMetal1", 1159.8, 447.2], ["TopMetal1", 1159.8, 574.9],
    ["TopMetal1", 1219.8, 63.9], ["TopMetal1", 1219.8, 191.6], ["TopMetal1", 1219.8, 319.4], ["TopMetal1", 1219.8, 447.2], ["TopMetal1", 1219.8, 574.9],
    ["TopMetal1", 1279.8, 63.9], ["TopMetal1", 1279.8, 191.6], ["TopMetal1", 1279.8, 319.4], ["TopMetal1", 1279.8, 447.2], ["TopMetal1", 1279.8, 574.9],
    ["TopMetal1", 1339.8, 63.9], ["TopMetal1", 1339.8, 191.6], ["TopMetal1", 1339.8, 319.4], ["TopMetal1", 1339.8, 447.2], ["TopMetal1", 1339.8, 574.9],
    ["TopMetal1", 1399.8, 63.9], ["TopMetal1", 1399.8, 191.6], ["TopMetal1", 1399.8, 319.4], ["TopMetal1", 1399.8, 447.2], ["TopMetal1", 1399.8, 574.9],
    ["TopMetal1", 1459.8, 63.9], ["TopMetal1", 1459.8, 191.6], ["TopMetal1", 1459.8, 319.4], ["TopMetal1", 1459.8, 447.2], ["TopMetal1", 1459.8, 574.9],
    ["TopMetal1", 1519.8, 63.9], ["TopMetal1", 1519.8, 191.6], ["TopMetal1", 1519.8, 319.4], ["TopMetal1", 1519.8, 447.2], ["TopMetal1", 1519.8, 574.9],
    ["TopMetal1", 1579.8, 63.9], ["TopMetal1", 1579.8, 191.6], ["TopMetal1", 1579.8, 319.4], ["TopMetal1", 1579.8, 447.2], ["TopMetal1", 1579.8, 574.9],
]
sources.VSS = [
    ["TopMetal1", 49.8, 63.9], ["TopMetal1", 49.8, 191.6], ["TopMetal1", 49.8, 319.4], ["TopMetal1", 49.8, 447.2], ["TopMetal1", 49.8, 574.9],
    ["TopMetal1", 109.8, 63.9], ["TopMetal1", 109.8, 191.6], ["TopMetal1", 109.8, 319.4], ["TopMetal1", 109.8, 447.2], ["TopMetal1", 109.8, 574.9],
    ["TopMetal1", 169.8, 63.9], ["TopMetal1", 169.8, 191.6], ["TopMetal1", 169.8, 319.4], ["TopMetal1", 169.8, 447.2], ["TopMetal1", 169.8, 574.9],
    ["TopMetal1", 229.8, 63.9], ["TopMetal1", 229.8, 191.6], ["TopMetal1", 229.8, 319.4], ["TopMetal1", 229.8, 447.2], ["TopMetal1", 229.8, 574.9],
    ["TopMetal1", 289.8, 63.9], ["TopMetal1", 289.8, 191.6], ["TopMetal1", 289.8, 319.4], ["TopMetal1", 289.8, 447.2], ["TopMetal1", 289.8, 574.9],
    ["TopMetal1", 349.8, 63.9], ["TopMetal1", 349.8, 191.6], ["TopMetal1", 349.8, 319.4], ["TopMetal1", 349.8, 447.2], ["TopMetal1", 349.8, 574.9],
    ["TopMetal1", 409.8, 63.9], ["TopMetal1", 409.8, 191.6], ["TopMetal1", 409.8, 319.4], ["TopMetal1", 409.8, 447.2], ["TopMetal1", 409.8, 574.9],
    ["TopMetal1", 469.8, 63.9], ["TopMetal1", 469.8, 191.6], ["TopMetal1", 469.8, 319.4], ["TopMetal1", 469.8, 447.2], ["TopMetal1", 469.8, 574.9],
    ["TopMetal1", 529.8, 63.9], ["TopMetal1", 529.8, 191.6], ["TopMetal1", 529.8, 319.4], ["TopMetal1", 529.8, 447.2], ["TopMetal1", 529.8, 574.9],
    ["TopMetal1", 589.8, 63.9], ["TopMetal1", 589.8, 191.6], ["TopMetal1", 589.8, 319.4], ["TopMetal1", 589.8, 447.2], ["TopMetal1", 589.8, 574.9],
    ["TopMetal1", 649.8, 63.9], ["TopMetal1", 649.8, 191.6], ["TopMetal1", 649.8, 319.4], ["TopMetal1", 649.8, 447.2], ["TopMetal1", 649.8, 574.9],
    ["TopMetal1", 709.8, 63.9], ["TopMetal1", 709.8, 191.6], ["TopMetal1", 709.8, 319.4], ["TopMetal1", 709.8, 447.2], ["TopMetal1", 709.8, 574.9],
    ["TopMetal1", 769.8, 63.9], ["TopMetal1", 769.8, 191.6], ["TopMetal1", 769.8, 319.4], ["TopMetal1", 769.8, 447.2], ["TopMetal1", 769.8, 574.9],
    ["TopMetal1", 829.8, 63.9], ["TopMetal1", 829.8, 191.6], ["TopMetal1", 829.8, 319.4], ["TopMetal1", 829.8, 447.2], ["TopMetal1", 829.8, 574.9],
    ["TopMetal1", 889.8, 63.9], ["TopMetal1", 889.8, 191.6], ["TopMetal1", 889.8, 319.4], ["TopMetal1", 889.8, 447.2], ["TopMetal1", 889.8, 574.9],
    ["TopMetal1", 949.8, 63.9], ["TopMetal1", 949.8, 191.6], ["TopMetal1", 949.8, 319.4], ["TopMetal1", 949.8, 447.2], ["TopMetal1", 949.8, 574.9],
    ["TopMetal1", 1009.8, 63.9], ["TopMetal1", 1009.8, 191.6], ["TopMetal1", 1009.8, 319.4], ["TopMetal1", 1009.8, 447.2], ["TopMetal1", 1009.8, 574.9],
    ["TopMetal1", 1069.8, 63.9], ["TopMetal1", 1069.8, 191.6], ["TopMetal1", 1069.8, 319.4], ["TopMetal1", 1069.8, 447.2], ["TopMetal1", 1069.8, 574.9],
    ["TopMetal1", 1129.8, 63.9], ["TopMetal1", 1129.8, 191.6], ["TopMetal1", 1129.8, 319.4], ["TopMetal1", 1129.8, 447.2], ["TopMetal1", 1129.8, 574.9],
    ["TopMetal1", 1189.8, 63.9], ["TopMetal1", 1189.8, 191.6], ["TopMetal1", 1189.8, 319.4], ["TopMetal1", 1189.8, 447.2], ["TopMetal1", 1189.8, 574.9],
    ["TopMetal1", 1249.8, 63.9], ["TopMetal1", 1249.8, 191.6], ["TopMetal1", 1249.8, 319.4], ["TopMetal1", 1249.8, 447.2], ["TopMetal1", 1249.8, 574.9],
    ["TopMetal1", 1309.8, 63.9], ["TopMetal1", 1309.8, 191.6], ["TopMetal1", 1309.8, 319.4], ["TopMetal1", 1309.8, 447.2], ["TopMetal1", 1309.8, 574.9],
    ["TopMetal1", 1369.8, 63.9], ["TopMetal1", 1369.8, 191.6], ["TopMetal1", 1369.8, 319.4], ["TopMetal1", 1369.8, 447.2], ["TopMetal1", 1369.8, 574.9],
    ["TopMetal1", 1429.8, 63.9], ["TopMetal1", 1429.8, 191.6], ["TopMetal1", 1429.8, 319.4], ["TopMetal1", 1429.8, 447.2], ["TopMetal1", 1429.8, 574.9],
    ["TopMetal1", 1489.8, 63.9], ["TopMetal1", 1489.8, 191.6], ["TopMetal1", 1489.8, 319.4], ["TopMetal1", 1489.8, 447.2], ["TopMetal1", 1489.8, 574.9],
    ["TopMetal1", 1549.8, 63.9], ["TopMetal1", 1549.8, 191.6], ["TopMetal1", 1549.8, 319.4], ["TopMetal1", 1549.8, 447.2], ["TopMetal1", 1549.8, 574.9],
    ["TopMetal1", 1609.8, 63.9], ["TopMetal1", 1609.8, 191.6], ["TopMetal1", 1609.8, 319.4], ["TopMetal1", 1609.8, 447.2], ["TopMetal1", 1609.8, 574.9],
]

[[mode]]
name = "func"
sdc = ["constraints/lsm_quad_d512.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsm_quad_d512.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lsm_quad_d512.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# Partition port budgets in ns, derived again from the D512 top's distances in the physical design guide
# (Derivative D512, Partition budgets)
[[timing.port]]
name = "rx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Outline at the specification's 52% utilization, as derived in the physical design guide (Derivative D512):
# D512's own routed cells (215,930 um2 in run d512-quad-01) over 52%, plus four 512x64 footprints, on the
# 1,608.96 um core width, give 167 rows and a die of 1,618.56 x 638.82 um
[[goal]]
figure = "die_area_um2"
max = 1034000
