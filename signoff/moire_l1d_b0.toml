# =============================================================================
# moire_l1d_b0.toml : B0 top level, sign-off configuration
# =============================================================================

include = "signoff/moire_l1d.limits.toml"
design  = "designs/moire_l1d_b0.json"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib"
model = ["rtl/macro_models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["rtl/macro_models/fakeregfile_32x46.v"]

# -----------------------------------------------------------------------------
# Implementation files
# -----------------------------------------------------------------------------

[files]
synth = "build/top/1_synth.v"
odb   = "build/top_b0/8_final.odb"
gds   = "build/top_b0/8_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/moire_l1d.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moire_l1d.shift.sdc"]

# -----------------------------------------------------------------------------
# Hardened partitions
# -----------------------------------------------------------------------------

# Each partition is read as its abstract, its GDS and its timing view at each
# corner, written from its routed database with extracted parasitics. The
# bank is A0's, and the lookup is the B0 stepping with its own sign-off run.
[[macro]]
name = "moire_bank"
lef  = "build/moire_bank/routed_views/moire_bank.lef"
gds  = "build/moire_bank/8_final.gds"
lib  = { SS = "build/moire_bank/routed_views/moire_bank_SS.lib", TT = "build/moire_bank/routed_views/moire_bank_TT.lib", FF = "build/moire_bank/routed_views/moire_bank_FF.lib" }

[[macro]]
name   = "moire_lookup"
lef    = "build/moire_lookup_b0/routed_views/moire_lookup.lef"
gds    = "build/moire_lookup_b0/8_final.gds"
lib    = { SS = "build/moire_lookup_b0/routed_views/moire_lookup_SS.lib", TT = "build/moire_lookup_b0/routed_views/moire_lookup_TT.lib", FF = "build/moire_lookup_b0/routed_views/moire_lookup_FF.lib" }
report = "build/signoff/moire_lookup_b0/report.json"

# -----------------------------------------------------------------------------
# Scan port budgets
# -----------------------------------------------------------------------------

# The chains are idle in the functional mode. Their ports stay timed with
# 100 ps outside the block each way, and the ring chains of the top and the
# lookup with the ring's 4 ns.
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[3]", "scan_in[4]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]",
             "scan_out[0]", "scan_out[1]", "scan_out[3]", "scan_out[4]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["scan_in[2]", "scan_in[5]", "scan_out[2]", "scan_out[5]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# -----------------------------------------------------------------------------
# Unread inputs
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["lsu_req_va[0]", "lsu_req_va[1]", "lsu_req_va[2]", "lsu_req_va[3]", "lsu_req_va[4]",
          "lsu_req_va[5]", "lsu_req_va[6]"]
reason = "byte offset within the 128-byte line, which the interface ignores"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Register accesses cross between the ring head and the register block by a
# four-phase handshake.
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.access_ack", "u_registers.core_up", "u_ring_head.access_req"]
reason = "request, acknowledge and core-up flags of the register access handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.access_data"]
to     = ["u_ring_head.head_data"]
reason = "read data, held while the acknowledge is high and loaded after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_head.packet"]
to     = ["u_registers.access_data"]
reason = "request packet, held while the request is high and read after its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.rst_out_n", "u_ring_reset_sync.stage1"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1"]
reason = "core reset, asserted asynchronously and synchronized on both edges"

# The lookup takes the synchronized ring reset into its ring stages and
# through a synchronizer of its own into its core domain, which its own
# sign-off checks.
[[crossing]]
scheme = "other"
from   = ["u_ring_reset_sync.rst_out_n"]
to     = ["u_lookup.ring_rst_n"]
reason = "ring reset into the lookup, synchronized there into the core domain"

# -----------------------------------------------------------------------------
# Unchanged top
# -----------------------------------------------------------------------------

# B0 changes only the lookup's own layout. The top's database is A0's, which
# its final stage writes again on the B0 lookup's views. The start is A0's
# DEF, since a start equal to the final database has nothing to compare.
[frozen]
start  = "build/top/8_final.def"
keep   = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
