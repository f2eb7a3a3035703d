# Derivative D512 of the top: revision 02 with 512-word buffers, on four D512 partitions, at 137.5 MHz
include = "signoff/lsm_top_d512.limits.toml"
design = "designs/lsm_top_d512.json"
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# The kit's model under a new name, wrapped by one that can fail on request, for the BIST runs of the bench
model = ["build/d512/tb/lsm_sram_model.sv", "build/sram_model/RM_IHPSG13_1P_512x64_c2_bm_bist_kit.v"]

# The D512 partition, from its own routed build, with a copy of the report of its sign-off run on that GDS
[[macro]]
name = "lsm_quad_d512"
lef = "build/lsm_quad_d512/views/lsm_quad_d512.lef"
gds = "build/lsm_quad_d512/6_final.gds"
lib = { slow = "build/lsm_quad_d512/views/lsm_quad_d512.slow.lib", typical = "build/lsm_quad_d512/views/lsm_quad_d512.typ.lib", fast = "build/lsm_quad_d512/views/lsm_quad_d512.fast.lib" }
report = "build/lsm_top_d512/quad_signoff/report.json"

# Power and drop at the specified condition: full capture with random payload while readout streams,
# here the drain of link 15, the last, while links 0 to 14 have re-armed and capture
[power]
from_ns = "top_power_from_ns"
to_ns = "top_power_to_ns"

[files]
synth = "build/lsm_top_d512/1_synth.v"
def = "build/lsm_top_d512/6_final.def"
gds = "build/lsm_top_d512/6_final.gds"


# Outline: four D512 partitions stacked in 22.68 um channels, the spine and the south strip, as derived in
# the physical design guide (Derivative D512): 1,888.80 x 3,110.94 um
[[goal]]
figure = "die_area_um2"
max = 5876000

[[mode]]
name = "func"
sdc = ["constraints/lsm_top_d512.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsm_top_d512.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lsm_top_d512.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# The slave tells transfers from IDLE and BUSY by ahb_htrans[1] alone
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY, as the interface specification states, so only bit 1 is read"

# Crossings between clk_core and clk_ahb, all in the AHB bridge and the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
reason = "each reset is asserted at once and released through a two-stage synchronizer in the other clock's domain too"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req_toggle", "u_ahb_regs.ack_toggle"]
reason = "the bridge's request and acknowledge toggles, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_addr", "u_ahb_regs.held_write", "u_ahb_regs.held_wdata"]
reason = "held from the request toggle until the acknowledge returns; the core side takes them when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.resp_rdata", "u_ahb_regs.resp_error"]
reason = "held by the core side from its acknowledge toggle on; the AHB side takes them when the synchronized acknowledge meets its request toggle"
