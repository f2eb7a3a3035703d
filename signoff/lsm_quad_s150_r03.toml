# Revision 03 of the partition at speed grade S150, laid out again from synthesis with S150's outline and pins
include = "signoff/lsm_quad_s150.limits.toml"
design = "designs/lsm_quad_s150_r03.json"

# The kit's own Liberty of the SRAM, whose A_DOUT load limit is 0.064 pF where the platform's copy gives 6.4e-14
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
# The kit's model under a new name, wrapped by one that can fail on request, for the BIST runs of the bench
model = ["tb/lsm_sram_model.sv", "build/sram_model/RM_IHPSG13_1P_256x48_c2_bm_bist_kit.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[files]
synth = "build/lsm_quad_s150_r03/1_synth.v"
def = "build/lsm_quad_s150_r03/6_final.def"
gds = "build/lsm_quad_s150_r03/6_final.gds"

# Drop-in replacement: the partition keeps the S150 partition's ports, pin shapes, pin order and outline
[frozen]
start = "build/lsm_quad_s150/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 03 is laid out again from synthesis in place of the S150 partition, so the top and its neighbours see the same abstract"

# The partition keeps the released outline and grid (physical design guide, Speed grade S150), so the
# sources stand where they stand in the released partition's run.
# The top feeds each TopMetal1 supply strap from a TopMetal2 trunk above it, through TopVia2 along its
# length, so the sources stand on every strap at five heights
[power]
# Power and drop at the specified condition: full capture with random payload while readout streams,
# here the drain of link 3, the partition's last, while links 0 to 2 have re-armed and capture
from_ns = "quad_power_from_ns"
to_ns = "quad_power_to_ns"
sources.VDD = [
    ["TopMetal1", 19.8, 57.0], ["TopMetal1", 19.8, 171.0], ["TopMetal1", 19.8, 285.0], ["TopMetal1", 19.8, 399.0], ["TopMetal1", 19.8, 513.0],
    ["TopMetal1", 79.8, 57.0], ["TopMetal1", 79.8, 171.0], ["TopMetal1", 79.8, 285.0], ["TopMetal1", 79.8, 399.0], ["TopMetal1", 79.8, 513.0],
    ["TopMetal1", 139.8, 57.0], ["TopMetal1", 139.8, 171.0], ["TopMetal1", 139.8, 285.0], ["TopMetal1", 139.8, 399.0], ["TopMetal1", 139.8, 513.0],
    ["TopMetal1", 199.8, 57.0], ["TopMetal1", 199.8, 171.0], ["TopMetal1", 199.8, 285.0], ["TopMetal1", 199.8, 399.0], ["TopMetal1", 199.8, 513.0],
    ["TopMetal1", 259.8, 57.0], ["TopMetal1", 259.8, 171.0], ["TopMetal1", 259.8, 285.0], ["TopMetal1", 259.8, 399.0], ["TopMetal1", 259.8, 513.0],
    ["TopMetal1", 319.8, 57.0], ["TopMetal1", 319.8, 171.0], ["TopMetal1", 319.8, 285.0], ["TopMetal1", 319.8, 399.0], ["TopMetal1", 319.8, 513.0],
    ["TopMetal1", 379.8, 57.0], ["TopMetal1", 379.8, 171.0], ["TopMetal1", 379.8, 285.0], ["TopMetal1", 379.8, 399.0], ["TopMetal1", 379.8, 513.0],
    ["TopMetal1", 439.8, 57.0], ["TopMetal1", 439.8, 171.0], ["TopMetal1", 439.8, 285.0], ["TopMetal1", 439.8, 399.0], ["TopMetal1", 439.8, 513.0],
    ["TopMetal1", 499.8, 57.0], ["TopMetal1", 499.8, 171.0], ["TopMetal1", 499.8, 285.0], ["TopMetal1", 499.8, 399.0], ["TopMetal1", 499.8, 513.0],
    ["TopMetal1", 559.8, 57.0], ["TopMetal1", 559.8, 171.0], ["TopMetal1", 559.8, 285.0], ["TopMetal1", 559.8, 399.0], ["TopMetal1", 559.8, 513.0],
    ["TopMetal1", 619.8, 57.0], ["TopMetal1", 619.8, 171.0], ["TopMetal1", 619.8, 285.0], ["TopMetal1", 619.8, 399.0], ["TopMetal1", 619.8, 513.0],
    ["TopMetal1", 679.8, 57.0], ["TopMetal1", 679.8, 171.0], ["TopMetal1", 679.8, 285.0], ["TopMetal1", 679.8, 399.0], ["TopMetal1", 679.8, 513.0],
    ["TopMetal1", 739.8, 57.0], ["TopMetal1", 739.8, 171.0], ["TopMetal1", 739.8, 285.0], ["TopMetal1", 739.8, 399.0], ["TopMetal1", 739.8, 513.0],
    ["TopMetal1", 799.8, 57.0], ["TopMetal1", 799.8, 171.0], ["TopMetal1", 799.8, 285.0], ["TopMetal1", 799.8, 399.0], ["TopMetal1", 799.8, 513.0],
    ["TopMetal1", 859.8, 57.0], ["TopMetal1", 859.8, 171.0], ["TopMetal1", 859.8, 285.0], ["TopMetal1", 859.8, 399.0], ["TopMetal1", 859.8, 513.0],
    ["TopMetal1", 919.8, 57.0], ["TopMetal1", 919.8, 171.0], ["TopMetal1", 919.8, 285.0], ["TopMetal1", 919.8, 399.0], ["TopMetal1", 919.8, 513.0],
    ["TopMetal1", 979.8, 57.0], ["TopMetal1", 979.8, 171.0], ["TopMetal1", 979.8, 285.0], ["TopMetal1", 979.8, 399.0], ["TopMetal1", 979.8, 513.0],
    ["TopMetal1", 1039.8, 57.0], ["TopMetal1", 1039.8, 171.0], ["TopMetal1", 1039.8, 285.0], ["TopMetal1", 1039.8, 399.0], ["TopMetal1", 1039.8, 513.0],
    ["TopMetal1", 1099.8, 57.0], ["TopMetal1", 1099.8, 171.0], ["TopMetal1", 1099.8, 285.0], ["TopMetal1", 1099.8, 399.0], ["TopMetal1", 1099.8, 513.0],
    ["TopMetal1", 1159.8, 57.0], ["TopMetal1", 1159.8, 171.0], ["TopMetal1", 1159.8, 285.0], ["TopMetal1", 1159.8, 399.0], ["TopMetal1", 1159.8, 513.0],
    ["TopMetal1", 1219.8, 57.0], ["TopMetal1", 1219.8, 171.0], ["TopMetal1", 1219.8, 285.0], ["TopMetal1", 1219.8, 399.0], ["TopMetal1", 1219.8, 513.0],
]
sources.VSS = [
    ["TopMetal1", 49.8, 57.0], ["TopMetal1", 49.8, 171.0], ["TopMetal1", 49.8, 285.0], ["TopMetal1", 49.8, 399.0], ["TopMetal1", 49.8, 513.0],
    ["TopMetal1", 109.8, 57.0], ["TopMetal1", 109.8, 171.0], ["TopMetal1", 109.8, 285.0], ["TopMetal1", 109.8, 399.0], ["TopMetal1", 109.8, 513.0],
    ["TopMetal1", 169.8, 57.0], ["TopMetal1", 169.8, 171.0], ["TopMetal1", 169.8, 285.0], ["TopMetal1", 169.8, 399.0], ["TopMetal1", 169.8, 513.0],
    ["TopMetal1", 229.8, 57.0], ["TopMetal1", 229.8, 171.0], ["TopMetal1", 229.8, 285.0], ["TopMetal1", 229.8, 399.0], ["TopMetal1", 229.8, 513.0],
    ["TopMetal1", 289.8, 57.0], ["TopMetal1", 289.8, 171.0], ["TopMetal1", 289.8, 285.0], ["TopMetal1", 289.8, 399.0], ["TopMetal1", 289.8, 513.0],
    ["TopMetal1", 349.8, 57.0], ["TopMetal1", 349.8, 171.0], ["TopMetal1", 349.8, 285.0], ["TopMetal1", 349.8, 399.0], ["TopMetal1", 349.8, 513.0],
    ["TopMetal1", 409.8, 57.0], ["TopMetal1", 409.8, 171.0], ["TopMetal1", 409.8, 285.0], ["TopMetal1", 409.8, 399.0], ["TopMetal1", 409.8, 513.0],
    ["TopMetal1", 469.8, 57.0], ["TopMetal1", 469.8, 171.0], ["TopMetal1", 469.8, 285.0], ["TopMetal1", 469.8, 399.0], ["TopMetal1", 469.8, 513.0],
    ["TopMetal1", 529.8, 57.0], ["TopMetal1", 529.8, 171.0], ["TopMetal1", 529.8, 285.0], ["TopMetal1", 529.8, 399.0], ["TopMetal1", 529.8, 513.0],
    ["TopMetal1", 589.8, 57.0], ["TopMetal1", 589.8, 171.0], ["TopMetal1", 589.8, 285.0], ["TopMetal1", 589.8, 399.0], ["TopMetal1", 589.8, 513.0],
    ["TopMetal1", 649.8, 57.0], ["TopMetal1", 649.8, 171.0], ["TopMetal1", 649.8, 285.0], ["TopMetal1", 649.8, 399.0], ["TopMetal1", 649.8, 513.0],
    ["TopMetal1", 709.8, 57.0], ["TopMetal1", 709.8, 171.0], ["TopMetal1", 709.8, 285.0], ["TopMetal1", 709.8, 399.0], ["TopMetal1", 709.8, 513.0],
    ["TopMetal1", 769.8, 57.0], ["TopMetal1", 769.8, 171.0], ["TopMetal1", 769.8, 285.0], ["TopMetal1", 769.8, 399.0], ["TopMetal1", 769.8, 513.0],
    ["TopMetal1", 829.8, 57.0], ["TopMetal1", 829.8, 171.0], ["TopMetal1", 829.8, 285.0], ["TopMetal1", 829.8, 399.0], ["TopMetal1", 829.8, 513.0],
    ["TopMetal1", 889.8, 57.0], ["TopMetal1", 889.8, 171.0], ["TopMetal1", 889.8, 285.0], ["TopMetal1", 889.8, 399.0], ["TopMetal1", 889.8, 513.0],
    ["TopMetal1", 949.8, 57.0], ["TopMetal1", 949.8, 171.0], ["TopMetal1", 949.8, 285.0], ["TopMetal1", 949.8, 399.0], ["TopMetal1", 949.8, 513.0],
    ["TopMetal1", 1009.8, 57.0], ["TopMetal1", 1009.8, 171.0], ["TopMetal1", 1009.8, 285.0], ["TopMetal1", 1009.8, 399.0], ["TopMetal1", 1009.8, 513.0],
    ["TopMetal1", 1069.8, 57.0], ["TopMetal1", 1069.8, 171.0], ["TopMetal1", 1069.8, 285.0], ["TopMetal1", 1069.8, 399.0], ["TopMetal1", 1069.8, 513.0],
    ["TopMetal1", 1129.8, 57.0], ["TopMetal1", 1129.8, 171.0], ["TopMetal1", 1129.8, 285.0], ["TopMetal1", 1129.8, 399.0], ["TopMetal1", 1129.8, 513.0],
    ["TopMetal1", 1189.8, 57.0], ["TopMetal1", 1189.8, 171.0], ["TopMetal1", 1189.8, 285.0], ["TopMetal1", 1189.8, 399.0], ["TopMetal1", 1189.8, 513.0],
]

[[mode]]
name = "func"
sdc = ["constraints/lsm_quad_s150_r03.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsm_quad_s150_r03.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lsm_quad_s150_r03.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# Partition port budgets in ns, as at 137.5 MHz, derived in the physical design guide (Partition budgets;
# Speed grade S150)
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
