============================
Run 004: top level placement
============================

The first placement of the top level used the committed floorplan: lanes
stacked on the west edge 2.16 um apart, the coefficient banks facing their
20 um read channel, the channel store columns east of the central region
and the trunk channel along the south. The die is 302.83 x 244.08 um with
81,253 cells and 10,260 taps. Timing-driven global placement, repair and
detailed placement took 34 minutes on 4 threads.

A trial of the same floorplan in a scratch folder, before the channel store
change below, had missed by 270 ps on the pilot sum taken straight from the
SRAM output:

    u_chan_store.g_bank[0].g_slice[2].u_sram.u_macro/rd_out[8] ->
    u_chan_store.expected[65]_reg/D  -269.9 (VIOLATED)

With the sum split over two cycles, the committed run gave WNS -156.8 ps and
TNS -22,521 ps at SS. The worst slack per unit, from a script that groups
failing endpoints by the units at both ends, is given below.

========================================= ========== ========== ===================================
From -> to                                Worst (ps) Endpoints  Path
========================================= ========== ========== ===================================
u_demap -> u_demap                        -156.8     109        clipped_q -> scaled_q (scale)
u_inv_engine -> u_inv_engine              -104.4     212        prepared -> pivot
u_chan_store -> u_chan_store              -87.4      54         SRAM rd_out -> pilot_partial
u_pilot_det2 -> u_pilot_det2              -76.5      31         carry -> perr_data
u_lane0 fifo_level -> u_bin_seq           -73.7      7          level -> symbol_count
u_bin_seq -> u_bin_seq                    -49.3      16         fifo_pop -> bin_count
u_cfg_sync -> u_coef_store                -40.7      9          dbg_macro -> dbg_rdata
u_lane3 derot_data -> u_chan_store        -18.3      2          derot -> estimate
========================================= ========== ========== ===================================

Every miss is inside a unit or on a lane-to-top path, so the floorplan was
kept and the RTL was changed. The demapper's scale multiply became
carry-save rows with split adds, the pilot tree lost a level, the combiner
adds in 6-bit blocks, the engine's pivot read no longer waits on its
prepared flag and its 49-bit adds run in 13-bit chunks, the sequencer takes
registered lane status, and each lane's derotated bin is registered in the
lane channel before the training estimate. Each unit then showed +136 ps or
more in a synthesis-only check. Run 005 places the result.

The placement picture shows the engine spread over the central region and
around the channel store columns, and the demapper along the north and east
edges next to the LLR ports.
