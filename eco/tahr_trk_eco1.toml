include = ["signoff/tahr_trk_eco1.limits.toml", "signoff/tahr_trk_power.toml"]
# Release 1.1: the ECO of Tahr-TRK design review case E5 on the routed database of release 1.0. The
# design file names the patched copy of the RTL and bench that make eco1-source writes.
design = "build/tahr_trk_eco1/src/design.json"
# cfg_clk is core_clk divided by 2 in the ASIC PLL with its rising edges aligned, so paths between
# the two are synchronous (Tahr-TRK specification, section "Clocks, domains and modes").
related_clocks = [["cfg_clk", "core_clk"]]

# The build folder of the ECO; -D build=FOLDER judges a trial ECO built elsewhere. base holds the
# release 1.0 layout that the ECO starts from and the memory views.
[vars]
build = "build/tahr_trk_eco1"
base = "build/tahr_trk"

[files]
synth = "$build/synth/tahr_trk.v"
def = "$build/final/tahr_trk.def"
gds = "$build/final/tahr_trk.gds"

# FROZEN
# The ECO keeps release 1.0's ports, pins, pin order, outline and placement. The cells that it
# removes are the two flops of the old synchronizer on the gated clock and the three buffers that
# carried the register domain's running level to them. The fill and decap cells that make room for
# the new cells are not part of the frozen placement, so they need no entry here.
[frozen]
start = "$base/final/tahr_trk.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_sequencer/u_cfg_running_sync/sync_stage1$_DFF_P_",
  "u_sequencer/u_cfg_running_sync/sync_stage2$_DFF_P_",
  "rebuffer16473",
  "rebuffer3029",
  "rebuffer16472",
]
reason = "the ECO removes the release 1.0 synchronizer of the running level on the gated clock and the buffers that fed it (Tahr-TRK design review, case E5)"

[[goal]]
figure = "cells_moved"
max = 0

# The logic change needs 15 cells, and four buffers feed its loads that lie far from their drivers.
# The slew repair of the ECO's own nets added 30 buffers in run eco1 (runs/eco1.rst).
[[goal]]
figure = "cells_added"
max = 49

[[mode]]
name = "func"
sdc = ["constraints/tahr_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tahr_trk_shift.sdc"]

# The tester drives and strobes every port on scan_clk, 20 ns on each side of its 50 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0[*]", "u_*/u_macro/addr1[*]", "u_*/u_macro/wmask0[*]"]
reason = "the memories' Liberty asks 0.04 ns at these pins, which no sky130hd driver meets at the slow corner; the constraints hold them to 0.5 ns, the limit of their other pins"

# The layout is made with copies of the memories' LEF that add a gate area to every input pin, which
# the kit's LEF lacks, so that the antenna check and repair see the memory inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$base/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$base/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "accesses are 32-bit words, so the two lowest address bits are ignored (Tahr-TRK interface, section on the address map)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
# The schemes of the Tahr-TRK specification, section "Crossings". Paths between cfg_clk and core_clk
# are synchronous (related_clocks above). The register domain's running level, which release 1.1
# takes through trk_sync u_clock_reset.u_cfg_running_sync on core_clk_free and holds there until the
# gated core has sampled it, is such a path: sign-off times it with the related clocks and refuses an
# entry for it as a crossing that it does not see.
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray"]
reason = "4-bit Gray pointers of the sample FIFO, each through trk_sync on the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_request", "u_config_sync.cfg_ack", "u_config_sync.cfg_loaded",
        "u_config_sync.seed_request", "u_config_sync.seed_ack", "u_config_sync.seed_loaded"]
reason = "four-phase request and acknowledge levels of the configuration and seed handshakes, through trk_sync each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_loop.locked", "u_clock_reset.smp_ready"]
reason = "levels for STATUS, through trk_sync on cfg_clk_root"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.read_alive"]
reason = "core_alive, a level through trk_sync on smp_clk_root"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_smp_valid", "ctl_standby_req"]
reason = "levels from the ASIC, through trk_sync on core_clk_free and on smp_clk_root"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage"]
reason = "FIFO words written on smp_clk_root; the reader takes an entry only after the synchronized Gray write pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.send_*"]
reason = "the configuration set is frozen in the send registers and copied on the smp side once the synchronized request is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "smp_rst_n"]
reason = "reset pins assert asynchronously and are released by trk_reset_sync on each net's clock"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.band_clear"]
reason = "band_clear asserts smp_fe_rst_n asynchronously, and trk_reset_sync on smp_clk_root releases it"
