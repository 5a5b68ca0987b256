# -----------------------------------------------------------------------------
# cabrera_hist_eco.toml
# Sign-off configuration of the top's release 1.3 ECO
# -----------------------------------------------------------------------------

include  = "signoff/cabrera_hist_eco.limits.toml"
design   = "designs/cabrera_hist_eco.json"
patience = 4

# RTL and bench are the patched copy that make eco-rtl writes to
# build/eco/src. The layout files are those that the ECO stage will write
# from the frozen database: the resynthesized patched RTL, and the database
# and GDS after the metal-only change. Its [frozen] table, with the frozen
# build/cabrera_hist/6_final.odb as start, comes with that stage.
[files]
synth = "build/cabrera_hist_eco/1_2_yosys.v"
odb   = "build/cabrera_hist_eco/6_final.odb"
gds   = "build/cabrera_hist_eco/6_final.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/cabrera_hist_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/cabrera_hist_shift.sdc"]

# ---- Macros -----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "hist_quad"
lef  = "build/hist_quad/hist_quad.lef"
gds  = "build/hist_quad/6_final.gds"
lib  = { slow = "build/hist_quad/hist_quad_slow.lib", typical = "build/hist_quad/hist_quad_typ.lib", fast = "build/hist_quad/hist_quad_fast.lib" }

# ---- Unread inputs ----------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "every register is a word at a word-aligned address, and the protection type carries no meaning here (interface, APB register map)"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "an access is taken in its setup phase and its response crosses to clk_core and back, at least four clk_apb cycles, so pready always falls in the access phase (apb_slave, top bench run apb)"

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains stitched after global placement"

# ---- Reset pins -------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n", "rst_pix_n"]
reason = "outside pins, each into the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.rst_n_out", "u_apb_reset.rst_n_out", "u_pix_reset.rst_n_out"]
reason = "synchronized resets passed through a second two-flop synchronizer into one other domain each: the APB reset into clk_core (the clk_core end of the APB handshake), the core reset into clk_pix and the pixel reset into clk_core (the two ends of the pixel FIFO)"

# ---- APB handshake ----------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_regs.ack"]
reason = "request and acknowledge toggles of the APB handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
reason = "access held by the APB side from its request toggle until the acknowledge returns; clk_core reads it only after the request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "read data and error bit held from the acknowledge toggle until the next request; clk_apb captures them only when the acknowledge is seen"

# ---- Pixel FIFO -------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_pix.wr_gray_q*", "u_pix.rd_gray_q*", "u_pix.clear_req_q*", "u_pix.clear_ack_q*"]
reason = "Gray-coded FIFO pointers and the clear request and acknowledge of the FIFO reset protocol"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pix.wr_bin_q[4]*", "u_pix.rd_bin_q[4]*"]
reason = "top bit of each binary FIFO pointer, which equals the top Gray bit, so synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from   = ["u_pix.g_entry*entry_q"]
reason = "FIFO words, loaded at the same clk_core edge as the write pointer and read by clk_pix only below the write pointer after its two-flop synchronizer, at least two clk_pix edges after the launch"
