# the kit's views with the pad ring's, as the flow reads them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# corners, with the pad ring's Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the platform's copy of this memory's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which is the kit's
# 0.064 pF written in farads, so the kit's own Liberty is read instead
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# output pads into the board
[[timing.macro_pin]]
name = ["*egr_data*/pad", "*egr_soc*/pad", "*egr_valid*/pad", "*egr_clk*/pad", "*ing_ready*/pad"]
reason = "every output drives a 10 pF board load (design review R9), above the 2.6 pF that sg13g2_IOPadOut30mA is rated for at the slow corner but inside its delay tables, which reach 30 pF"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*_fifo.write_gray", "u_core.u_*_fifo.read_gray"]
reason = "Gray-coded write and read pointers of the two asynchronous FIFOs, each bit into a two-flop synchronizer on the other side's free clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_*_fifo.storage"]
reason = "FIFO words are read only below the synchronized write pointer, so they are stable when the read side takes them"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.*"]
to = ["u_core.u_*_fifo.u_read_alive.*", "u_core.u_*_fifo.u_write_alive.*"]
reason = "each FIFO side leaves reset only after the other side's reset has been released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_accepting"]
reason = "core_accepting is a registered core status that enters ing_rx through a synchronizer on the fabric free clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mgmt.fabric_reset_req"]
reason = "the fabric reset request from mgmt is a held level, synchronized to the fabric free clock before it resets the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.fab_running"]
to = ["u_core.u_clk_rst.u_fab_release_sync.*"]
reason = "fab_running rises on the fabric free clock once the fabric reset is released, and returns to the core through a synchronizer before the core sides of the FIFOs leave reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_egr_tx.sent_gray"]
reason = "the count of cells that left whole is kept in Gray code on the fabric side, and each bit enters egr_sched through a two-flop synchronizer on the core free clock; it is read only as a fabric reset ends, when it has been still for the whole reset"

[[crossing]]
scheme = "synchroniser"
from = ["egr_ready"]
reason = "the traffic manager's ready is asynchronous and enters egr_tx through a synchronizer on the fabric free clock"

# shift needs no reset entry of its own, because every scan enable is held there and the mode is not searched
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test_mode and scan_en are held by case analysis in every mode and change only between modes, with the clocks stopped"

# scan
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops and chain wiring are added at layout, and compare with the RTL while shift is off"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a chain's bit for half a cycle where the chain passes from one clock tree to the other"

# supply feeds: each of the eight core supply pads has straps of its own into the core ring, or the grid generator's
# own join where that already runs from its pin (flow/pdn.tcl, which prints these points in its report); each strap
# is fed where it lies over its pad's supply pin
[power]
sources.VDD = [["TopMetal2", 289.000, 1103.170], ["TopMetal2", 1313.000, 2972.000], ["TopMetal2", 1333.500, 2972.000], ["TopMetal2", 1353.500, 2972.000], ["TopMetal2", 2972.000, 2212.670], ["TopMetal2", 1952.000, 289.000], ["TopMetal2", 1972.000, 289.000], ["TopMetal2", 1992.000, 289.000]]
sources.VSS = [["TopMetal2", 309.000, 1220.655], ["TopMetal1", 1560.500, 2952.000], ["TopMetal2", 2952.000, 2092.655], ["TopMetal1", 1838.000, 309.000]]
