# ==============================================================================
# monal_fst.toml
# Sign-off configuration of the top with sixteen tiles
# ==============================================================================

include = "signoff/monal_fst.limits.toml"
design  = "design.json"

# The tile's views: the routed tile's by default, the placed tile's for
# the early checks in CI (-D views=build/flow/fst_tile/placed). The top's
# own results may come from another build folder (-D top=...).
[vars]
views = "build/flow/fst_tile"
top   = "build/flow/monal_fst"

[files]
synth = "$top/1_synth.v"
odb   = "$top/7_eco.odb"
gds   = "$top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/monal_fst.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/monal_fst_shift.sdc"]

# ------------------------------------------------------------------------------
# The hardened tile
# ------------------------------------------------------------------------------

[[macro]]
name = "fst_tile"
lef  = "$views/fst_tile.lef"
gds  = "$views/fst_tile.gds"
lib  = { slow = "$views/fst_tile_ss.lib", typical = "$views/fst_tile_tt.lib", fast = "$views/fst_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's: test ports in mission mode and the
# functional interfaces during shift, which keep their mission budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in[8]", "scan_out[8]"]
modes     = ["func", "shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# The tester changes scan_en between 1.0 and 2.0 ns after an edge of the
# test clock, timed in the shift constraints against each clock
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [1.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["cmt_*", "cmd_*", "chl_*", "qry_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan, swapped in and stitched by the flow after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flip-flop for its scan twin, adds the spare groups' scan flip-flops and stitches the chains after synthesis"

# ------------------------------------------------------------------------------
# Constant outputs and unread inputs of the interface
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["qry_index[30]", "qry_index[31]"]
reason = "a query index is below 2^k with k at most 30, so its two top bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at addresses that are multiples of 4, so the two low address bits are ignored"

# ------------------------------------------------------------------------------
# Clock-domain crossings of the register port and the resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.core_ack_q", "u_register_port.cross_request_q"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_control.u_core_sync.meta"]
reason = "synchronized on assertion and on release by its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_reset_control.u_cfg_sync.meta"]
reason = "synchronized on assertion and on release by its own synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "cfg_rst_n"]
reason = "test_mode bypasses both reset synchronizers, so in the test modes the test controller drives each reset straight to its own domain's registers (integration notes, scan and test); the shift constraints time each reset port against its own test clock within one 4000 ps period"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.cross_write_q", "u_register_port.cross_word_q", "u_register_port.cross_wdata_q"]
reason = "held on cfg_clk from the request until the acknowledge, and read on core_clk only while the synchronized request is high, for a configuration reset of at least 4 cfg_clk and 4 core_clk cycles with both clocks running"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.cross_rdata_q"]
reason = "loaded on core_clk once per access before the acknowledge, and taken on cfg_clk only after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Tile clocks watched inside the design
# ------------------------------------------------------------------------------

# The main bench stays portable to the netlists. This build also binds a probe
# to every clock gate cell and fails on an edge while the sequencer is idle,
# which no port shows.
[[extra_bench]]
top       = "monal_fst_tb"
files     = ["tb/monal_fst_tb.sv"]
defines   = ["TILE_CLOCK_WATCH"]
timescale = "1ns/1ps"
plusargs  = ["+test=regs", "+test=grind_drain"]

# ------------------------------------------------------------------------------
# Release 2.0's die target
# ------------------------------------------------------------------------------

# A tenth below release 1.0's 278,125 um2, met by the 2.0 floorplan
# (698.112 x 338.850 um, 236,555 um2)
[[goal]]
figure = "die_area_um2"
max    = 250300
