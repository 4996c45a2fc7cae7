include = "signoff/crg.limits.toml"
design = "design.json"

[files]
synth = "build/crg/synth.v"
odb = "build/crg/final.odb"
gds = "build/crg/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/crg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crg_shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ctl_n"]
modes = ["func"]
reason = "rst_ctl_n is asserted at once and released through two flops of clk_ctl; rst_pix_n clears the two stream handshake flops at once and the rest of the pixel domain through the synchronizer of clk_pix, on assertion and on release, the memory enables two edges before the rest (crg_reset_sync)"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_ctl_n"]
modes = ["shift"]
reason = "with test_mode high crg_reset_sync passes its reset input straight through, so the tester owns both resets"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.request"]
reason = "the request of the register port, a level held until the acknowledge falls, enters the pixel domain through crg_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.pix_busy", "u_ctl.pix_finished"]
reason = "the pixel side's busy and finished levels return to the control domain through crg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.held_we", "u_ctl.held_addr", "u_ctl.held_wdata"]
reason = "held from the start of a transfer until the acknowledge falls, and copied in the pixel domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.held_rdata"]
reason = "loaded before the pixel side reports finished and held until the next transfer, and copied in the control domain on the synchronized finish"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after global placement, so the RTL has the scan ports with outputs tied low"

[[allow]]
what = "latch"
names = ["u_fab.u_valid_latch.u_cell", "u_fab.g_beat_latch*", "u_fab.g_credit_latch*"]
reason = "lockup latches between the two fabric stages, open while clk_fab is low, hold each beat for half a cycle so that the stages need no hold buffers"

[[allow]]
what = "constant_output"
names = ["ctl_rdata[31]"]
reason = "no register has a bit 31 that can read 1 (the identifier 0x43524701 has it clear), and unused bits read 0"

[[allow]]
what = "unread_input"
names = ["ctl_wdata[30]", "ctl_wdata[31]"]
reason = "the widest writable registers, GRID_LO and GRID_HI, hold 30 bits, so every write ignores bits 30 and 31"

[power]
workload = "test=workload"
