include = ["signoff/pxe_encoder_d0.limits.toml", "signoff/pxe_encoder_d0.sources.toml"]
name = "pxe_encoder_d0"

# D0's bench builds a full 2560x1600 screen of 4,000 tiles through the ports, about 1.2 million cycles, because a
# bench may not load the state banks. The final netlist simulates about 20 times slower than the synthesized one
# (about 5 us of a run a second, against 90; run r36), so the cases run's 17 ms take about an hour at gate level
# and the geometry run's 11 ms about 40 minutes. D0 gives every time-out five times the tool's default.
patience = 5
design = "designs/pxe_encoder_d0.json"

[vars]
build = "build/d0"

[files]
synth = "$build/synth/pxe_encoder.v"
def = "$build/pnr/12_final.def"
gds = "$build/pnr/pxe_encoder.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after the floorplan, so scan_in and scan_out are connected only in the layout's netlist"

[[mode]]
name = "func"
sdc = ["constraints/pxe_encoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pxe_encoder.shift.sdc"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "every read is a 4-beat INCR burst of 16-byte beats at a 64-byte aligned address, with fixed cache and protection fields (Rashtel-PXE tile encoder interface, section AXI4 read master (clk_core))"

[[allow]]
what = "unread_input"
names = [
         "m_axi_rdata[24]", "m_axi_rdata[25]", "m_axi_rdata[26]", "m_axi_rdata[27]", "m_axi_rdata[28]", "m_axi_rdata[29]", "m_axi_rdata[30]", "m_axi_rdata[31]",
         "m_axi_rdata[56]", "m_axi_rdata[57]", "m_axi_rdata[58]", "m_axi_rdata[59]", "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]",
         "m_axi_rdata[88]", "m_axi_rdata[89]", "m_axi_rdata[90]", "m_axi_rdata[91]", "m_axi_rdata[92]", "m_axi_rdata[93]", "m_axi_rdata[94]", "m_axi_rdata[95]",
         "m_axi_rdata[120]", "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]"]
reason = "bits [31:24] of each of the four pixels in a beat are ignored (Rashtel-PXE tile encoder specification, section Passes over the AXI port)"

# CROSSINGS IN SHIFT MODE
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_net_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers and each reset pin drives the clears of its domain directly, and the shift constraints time every reset pin as an input of its own domain"

# OUTPUT FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.wr_gray_publish", "u_out_fifo.end_wr_gray*", "u_out_fifo.rd_gray", "u_out_fifo.end_rd_gray"]
reason = "Gray-coded write and read pointers of the data FIFO and of the packet-end FIFO, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.end_addr*"]
reason = "status word addresses of the packet-end FIFO, written on clk_core before the end pointer that covers them moves, and read on clk_net only while the synchronized end pointer shows them waiting"

# BUDGET
[[crossing]]
scheme = "synchroniser"
from = ["u_budget_sync.request", "u_budget_sync.acknowledge"]
reason = "request and acknowledge toggles of the budget channel"

[[crossing]]
scheme = "qualified"
from = ["u_budget_sync.held_bytes", "u_budget_sync.held_skipped"]
reason = "held budget word, stable from the request toggle until its acknowledge returns, and taken on clk_core only when the synchronized request has changed"

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge", "u_reg_port.idle_seen", "u_reg_port.core_idle"]
reason = "four-phase request and acknowledge levels between clk_reg and clk_core, and the core's idle flags that release the register side after a register-port reset and after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_pin", "u_reg_port.addr_pin", "u_reg_port.wdata_pin"]
reason = "write flag, address and data, loaded on clk_reg only while the request is low and held while it is high, copied on clk_core when the synchronized request arrives and used only if the request is still high two cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
reason = "read data, held on clk_core from the access until the request drops, taken on clk_reg once the synchronized acknowledge is high"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_net_n", "rst_reg_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_net_sync.stage2*"]
to = ["u_net_reset_level_sync.stage1*"]
reason = "network reset carried to clk_core as a level for the packer and the refresh sweep"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core_sync.stage2*"]
to = ["u_core_reset_reg_sync.stage1*"]
reason = "core reset carried to clk_reg as a level through a copy there, which asserts and releases on clk_reg and clears only reg_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_hold.released*", "u_net_hold.released*"]
to = ["u_core_reset_net_sync.stage1*", "u_net_reset_core_sync.stage1*"]
reason = "hold of the core or network side of the FIFO and budget crossings, carried to the other clock as a level through a copy there, which asserts and releases on that clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_net_sync.stage2*", "u_net_reset_core_sync.stage2*"]
to = ["u_core_hold.u_far_sync.stage1*", "u_net_hold.u_far_sync.stage1*"]
reason = "each copy of a hold carried back to the side that holds, which keeps its hold until it has seen the copy asserted"

[[crossing]]
scheme = "reset"
from = ["u_rst_reg_sync.stage2*"]
to = ["u_reg_reset_core_sync.stage*"]
modes = ["func"]
reason = "register-port reset carried into clk_core through a reset synchronizer there, which asserts at once and releases after two edges, and clears only idle_seen, whose one sampler is held by the same reset"

# POWER
[power]
workload = "test=workload"

# BENCH WITH THE BANK MONITOR
# A monitor bound into the bank macro, which sign-off takes for a reach into the design and so allows in an extra
# bench only. It checks the banks' enables (live sweeps, scan_en, the addresses that a sweep reads and the
# initialization sweep of a refresh) and loads entries into the banks for the runs on a full 2560x1600 screen,
# among them the rate of one-plane refinements on that screen (bench_large_refine1_tile_cycles).
[[extra_bench]]
top = "pxe_tb"
files = ["tb/pxe_tb_pkg.sv", "tb/pxe_axi_slave.sv", "tb/pxe_stream_rx.sv", "tb/pxe_bank_activity.sv", "tb/pxe_tb.sv"]
timescale = "1ns/1ps"
defines = ["PXE_REV_A1", "PXE_REV_B0", "PXE_REV_C0", "PXE_REV_D0", "PXE_BANK_MONITOR"]
plusargs = ["+test=large_rate", "+test=idle_change", "+test=scan_enable", "+test=large", "+test=edges",
            "+test=refresh_full"]

# DECKS
# The kit's extra rules are left out as at a release, which drops them for a design of over 10,000 cells. They
# run on a single core.
# The density rules are not run: they judge a filled chip, and this block carries only Activ and GatPoly fill.
# Metal fill and TopMetal2 belong to the chip (Rashtel-PXE tile encoder specification, section Clock tree and
# power grid), so TM2.c and the metal density rules cannot pass on the block. The chip's filler works from the
# figures in the integration notes, section Metal fill.
[decks]
extra_rules = false
density = false
