# Kurtatsch-HCMP block top
include = "signoff/hcmp.limits.toml"
design = "designs/hcmp.json"

# Folder of the hardened lane's views
[vars]
lane_views = "build/hcmp_lane"

[files]
synth = "build/hcmp/1_synth.v"
odb = "build/hcmp/6_final.odb"
gds = "build/hcmp/6_final.gds"

# Modes, the main one first
[[mode]]
name = "short"
sdc = ["constraints/hcmp/short.sdc"]

[[mode]]
name = "long"
sdc = ["constraints/hcmp/long.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcmp/shift.sdc", "constraints/hcmp/scan.sdc"]

# Top's TDC clock behind the switch, a copy of its source
[[timing.clock]]
name = "clk_tdc"
modes = ["short"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_tdc"
modes = ["long"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

# Staging memories
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Banks inside the lanes
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Hardened lanes
[[macro]]
name = "hcmp_lane"
lef = "$lane_views/hcmp_lane.lef"
gds = "$lane_views/6_final.gds"
lib = { slow = "$lane_views/hcmp_lane_SS.lib", typical = "$lane_views/hcmp_lane_TT.lib", fast = "$lane_views/hcmp_lane_FF.lib" }

# Raw resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["tdc_rst_n", "rd_rst_n", "hresetn"]
to = ["u_tdc_reset.*", "u_rd_reset.*", "u_cfg_sync.u_tdc_reset.*", "u_cfg_sync.u_bus_reset.*", "u_queue.u_write_reset.*", "u_queue.u_read_reset.*", "u_clock.u_switch_reset.*"]
modes = ["short", "long"]
reason = "each raw reset is asserted at once on the logic of its own domain and released after two flops on the clock that it clears; each side of the settings handshake and of the output FIFO asserts and releases the other domain's reset through two flops on its own clock, so that no flop of another domain sees a reset change between its clock edges"

# Bus reset into the slave
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.*"]
modes = ["short", "long"]
reason = "AHB releases hresetn on an hclk edge, and the slave takes it as a synchronous reset so that a transfer in the first cycle after it is answered; while idle the slave's next state is its reset state, so a release off the edge changes nothing"

# TDC reset into the lanes
[[crossing]]
scheme = "other"
from = ["tdc_rst_n"]
to = ["u_lane*"]
modes = ["short", "long"]
reason = "each lane releases the raw reset through its own reset synchronizer, which the lane's configuration checks"

# Switch reset into the clk_tdc_b side of the top's switch
[[crossing]]
scheme = "other"
from = ["u_clock.u_switch_reset.second_reg"]
to = ["u_clock.u_switch.*"]
modes = ["short", "long"]
reason = "the switch's reset is released on clk_tdc_a and clears the clk_tdc_b side at once, so that the switch falls back to clk_tdc_a with clk_tdc_b stopped; the inputs of the clk_tdc_b flops hold their cleared values while it ends, since the select is cleared from the first edge of the reset"

# Clock select
[[crossing]]
scheme = "synchroniser"
from = ["u_seq.sel_b_reg"]
reason = "the sequencer changes the select only between lines, and each source takes it through two flops"

# Source enables of the top's switch
[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_switch.on_a_reg", "u_clock.u_switch.on_b_reg"]
reason = "each source's enable goes through two flops on the other source, and through two flops on the TDC clock to the sequencer"

# Settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request_reg", "u_cfg_sync.ack_reg", "u_cfg_sync.status_request_reg", "u_cfg_sync.status_ack_reg"]
reason = "request and acknowledge of the settings and status transfers, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held*", "u_cfg_sync.status_held*", "u_cfg_sync.events_held*"]
reason = "the settings image and the status snapshot stay still from before their request rises until its acknowledge returns, and are taken on the synchronized request alone"

# Output FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_queue.write_gray*", "u_queue.read_gray*"]
stages = 3
reason = "Gray-coded pointers, one bit changing per word, each bit through three flops, one more than the reset that clears the other side, so that a pointer cleared by a reset arrives no sooner than that reset"

[[crossing]]
scheme = "qualified"
from = ["u_queue.memory*"]
reason = "a word is read only once the synchronized write pointer shows it, and is written again only after the synchronized read pointer has passed it"

# AHB inputs that the slave ignores
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "the slave takes word transfers alone, so the byte address is unused; it ignores the burst type and protection, and answers NONSEQ and SEQ transfers alike, so htrans[0] is never read"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, its chains and the clock gates' test enables are added after synthesis"

[power]
workload = "test=workload"
