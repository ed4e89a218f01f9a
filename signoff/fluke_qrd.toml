# Fluke-QRD sign-off

include = "signoff/fluke_qrd.limits.toml"
design = "design.json"

# Tool time-outs for a flat block of about 140,000 cells
patience = 3

[files]
synth = "build/synth/fluke_qrd.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Clock, reset and scan inputs, driven as the data ports are
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# Scan ports, with half the shift period left to the tester
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]
load_ff = 5

# Data ports in shift mode keep their functional budgets
[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 1.32]
output_ns = [0.0, 1.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "obs_*"
modes = ["shift"]
input_ns = [0.0, 0.92]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.92]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pim_*"
modes = ["shift"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.67]
output_ns = [0.0, 1.67]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.67]
load_ff = 5

# Gray pointers of every asynchronous FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_*.u_fifo.wr_gray", "u_*.u_fifo.rd_gray"]
reason = "Gray pointers of qrd_async_fifo, which change one bit per push or pop and pass two-flop qrd_sync chains"

# Single-bit flags, toggles and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["core_idle", "u_act_link.done_toggle", "u_pim_link.done_toggle", "u_regs.core_ready", "u_regs.event_toggle", "u_regs.reset_copy", "u_nco.restart_toggle"]
reason = "level flags and event toggles that hold for many cycles of the receiving clock and pass qrd_sync chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_cfg_req", "u_regs.core_cfg_ack", "u_regs.smp_cfg_req", "u_regs.smp_cfg_ack", "u_regs.read_req", "u_regs.read_ack", "u_regs.trig_req", "u_regs.trig_ack"]
reason = "four-phase request and acknowledge of the configuration copies, read-back and trigger, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.busy_gray"]
reason = "Gray count of refused triggers from the sample clock, which changes one bit per refusal"

# Data held while its handshake or FIFO pointer crosses
[[crossing]]
scheme = "qualified"
from = ["u_regs.core_cfg_word", "u_regs.smp_cfg_word", "u_regs.read_addr", "u_regs.late_rdata"]
reason = "configuration words, read address and read data are held from the request until its acknowledge has returned"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fifo.words", "u_act_link.u_fifo.words", "u_pim_link.u_fifo.words"]
reason = "a FIFO word is read only after the Gray write pointer that covers it has passed the synchronizer"

# Resets assert asynchronously and are released through qrd_reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only the asynchronous clear of its reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_*.u_fifo.u_rd_first_reset_sync.stage[1]", "u_*.u_fifo.u_wr_reset_sync.stage[1]"]
modes = ["func"]
reason = "each FIFO half holds the next reset synchronizer in the release order clear, so that the halves leave reset in turn"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so scan drives every synchronous reset straight from the port"

# AHB inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only 32-bit accesses are supported, which AHB aligns to a word, and any other size gets an ERROR response from ahb_hsize alone"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "ahb_htrans[1] alone tells a transfer (NONSEQ, SEQ) from no transfer (IDLE, BUSY), and the slave treats NONSEQ and SEQ alike"

[[allow]]
what = "unread_input"
names = ["ahb_hburst"]
reason = "every beat of a burst is taken as a single transfer at the address of its own address phase"

[[allow]]
what = "unread_input"
names = ["ahb_hprot"]
reason = "the slave handles every access alike, whatever its privilege, data or opcode type, and bufferable or cacheable marking"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout, and functional mode holds scan_en and scan_mode low"
